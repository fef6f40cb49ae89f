// Port dump of the peak workload

module lowpower_port_dump;

  string file_name;

  // dump the slice's ports when a file is named
  initial begin
    if ($value$plusargs("port_dump=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(1, orpine_sf_tb.dut);
    end
  end

endmodule

bind orpine_sf_tb lowpower_port_dump u_port_dump ();
