// Four-state probe of ECO 2 on the final netlist
//
// The bench runs as an instance of this top. After each reset, once rst_n has been high for eight clock edges with
// test_mode low, the overrun register and the port filters' enable must hold known values at every edge until the
// next reset. The spares are named as the change's list names them: spare_g12_sdfh_0 holds fill_overrun (its QN)
// and spare_g12_or2 drives the port filters' enable, inverted.

module eco2_four_state_probe;

  orpine_sf_tb bench ();

  int edges_out_of_reset = 0;
  int checked = 0;
  int unknown = 0;

  always @(posedge bench.clk) begin
    if (bench.dut.rst_n !== 1'b1 || bench.dut.test_mode !== 1'b0) begin
      edges_out_of_reset <= 0;
    end else begin
      edges_out_of_reset <= edges_out_of_reset + 1;
      if (edges_out_of_reset >= 8) begin
        checked <= checked + 1;
        if ($isunknown({bench.dut.spare_g12_sdfh_0.QN, bench.dut.spare_g12_or2.Y})) begin
          unknown <= unknown + 1;
          if (unknown < 5) begin
            $display("probe: unknown after reset at %0t: fill_overrun QN %b, port filters' enable (inverted) %b",
                     $time, bench.dut.spare_g12_sdfh_0.QN, bench.dut.spare_g12_or2.Y);
          end
        end
      end
    end
  end

  final begin
    $display("probe: fill_overrun and the port filters' enable checked at %0d edges after reset with %0d unknown",
             checked, unknown);
    if (checked == 0 || unknown != 0) begin
      $error("probe: fill_overrun or the port filters' enable not known after reset");
    end
  end

endmodule
