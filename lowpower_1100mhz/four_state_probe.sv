// Four-state probe of the clock gates

// The bench runs as an instance of this top. Once rst_n has been high for eight clock edges with test_mode low, the
// enables of the 26 gates that the low-power build adds must hold known values at every edge until the next reset.
// The RTL and a flat netlist name the gates' cells differently, so the netlist's names are taken with PROBE_NETLIST
// defined.

module lowpower_four_state_probe;

  orpine_sf_tb bench ();

  wire [25:0] enables;
  int edges_out_of_reset = 0;
  int checked = 0;
  int unknown = 0;

  // gather the new gates' enables
`ifdef PROBE_NETLIST
  assign enables = {
      bench.dut.\slice[0].u_snoop_cache.u_buffer_gate.u_icg .ENA,
      bench.dut.\slice[0].u_snoop_cache.u_history1_gate.u_icg .ENA,
      bench.dut.\slice[0].u_snoop_cache.u_history2_gate.u_icg .ENA,
      bench.dut.\slice[0].u_snoop_cache.u_history3_gate.u_icg .ENA,
      bench.dut.\slice[0].u_snoop_cache.u_row_gate.u_icg .ENA,
      bench.dut.\slice[1].u_snoop_cache.u_buffer_gate.u_icg .ENA,
      bench.dut.\slice[1].u_snoop_cache.u_history1_gate.u_icg .ENA,
      bench.dut.\slice[1].u_snoop_cache.u_history2_gate.u_icg .ENA,
      bench.dut.\slice[1].u_snoop_cache.u_history3_gate.u_icg .ENA,
      bench.dut.\slice[1].u_snoop_cache.u_row_gate.u_icg .ENA,
      bench.dut.\slice[2].u_snoop_cache.u_buffer_gate.u_icg .ENA,
      bench.dut.\slice[2].u_snoop_cache.u_history1_gate.u_icg .ENA,
      bench.dut.\slice[2].u_snoop_cache.u_history2_gate.u_icg .ENA,
      bench.dut.\slice[2].u_snoop_cache.u_history3_gate.u_icg .ENA,
      bench.dut.\slice[2].u_snoop_cache.u_row_gate.u_icg .ENA,
      bench.dut.\slice[3].u_snoop_cache.u_buffer_gate.u_icg .ENA,
      bench.dut.\slice[3].u_snoop_cache.u_history1_gate.u_icg .ENA,
      bench.dut.\slice[3].u_snoop_cache.u_history2_gate.u_icg .ENA,
      bench.dut.\slice[3].u_snoop_cache.u_history3_gate.u_icg .ENA,
      bench.dut.\slice[3].u_snoop_cache.u_row_gate.u_icg .ENA,
      bench.dut.\u_fill_in.u_f1_gate.u_icg .ENA,
      bench.dut.\u_fill_in.u_f2_gate.u_icg .ENA,
      bench.dut.\u_fill_in.u_f3_gate.u_icg .ENA,
      bench.dut.\u_fill_in.u_f4_gate.u_icg .ENA,
      bench.dut.\u_fwd_merge.u_insert_gate.u_icg .ENA,
      bench.dut.\u_fwd_merge.u_skid_gate.u_icg .ENA
  };
`else
  assign enables = {
      bench.dut.slice[0].u_snoop_cache.u_buffer_gate.u_icg.ENA,
      bench.dut.slice[0].u_snoop_cache.u_history1_gate.u_icg.ENA,
      bench.dut.slice[0].u_snoop_cache.u_history2_gate.u_icg.ENA,
      bench.dut.slice[0].u_snoop_cache.u_history3_gate.u_icg.ENA,
      bench.dut.slice[0].u_snoop_cache.u_row_gate.u_icg.ENA,
      bench.dut.slice[1].u_snoop_cache.u_buffer_gate.u_icg.ENA,
      bench.dut.slice[1].u_snoop_cache.u_history1_gate.u_icg.ENA,
      bench.dut.slice[1].u_snoop_cache.u_history2_gate.u_icg.ENA,
      bench.dut.slice[1].u_snoop_cache.u_history3_gate.u_icg.ENA,
      bench.dut.slice[1].u_snoop_cache.u_row_gate.u_icg.ENA,
      bench.dut.slice[2].u_snoop_cache.u_buffer_gate.u_icg.ENA,
      bench.dut.slice[2].u_snoop_cache.u_history1_gate.u_icg.ENA,
      bench.dut.slice[2].u_snoop_cache.u_history2_gate.u_icg.ENA,
      bench.dut.slice[2].u_snoop_cache.u_history3_gate.u_icg.ENA,
      bench.dut.slice[2].u_snoop_cache.u_row_gate.u_icg.ENA,
      bench.dut.slice[3].u_snoop_cache.u_buffer_gate.u_icg.ENA,
      bench.dut.slice[3].u_snoop_cache.u_history1_gate.u_icg.ENA,
      bench.dut.slice[3].u_snoop_cache.u_history2_gate.u_icg.ENA,
      bench.dut.slice[3].u_snoop_cache.u_history3_gate.u_icg.ENA,
      bench.dut.slice[3].u_snoop_cache.u_row_gate.u_icg.ENA,
      bench.dut.u_fill_in.u_f1_gate.u_icg.ENA,
      bench.dut.u_fill_in.u_f2_gate.u_icg.ENA,
      bench.dut.u_fill_in.u_f3_gate.u_icg.ENA,
      bench.dut.u_fill_in.u_f4_gate.u_icg.ENA,
      bench.dut.u_fwd_merge.u_insert_gate.u_icg.ENA,
      bench.dut.u_fwd_merge.u_skid_gate.u_icg.ENA
  };
`endif

  // check them at every edge after reset
  always @(posedge bench.clk) begin
    if (bench.dut.rst_n !== 1'b1 || bench.dut.test_mode !== 1'b0) begin
      edges_out_of_reset <= 0;
    end else begin
      edges_out_of_reset <= edges_out_of_reset + 1;
      if (edges_out_of_reset >= 8) begin
        checked <= checked + 1;
        if ($isunknown(enables)) begin
          unknown <= unknown + 1;
          if (unknown < 5) begin
            $display("probe: unknown after reset at %0t: gate enables %b", $time, enables);
          end
        end
      end
    end
  end

  // report
  final begin
    $display("probe: 26 gate enables checked at %0d edges after reset with %0d unknown", checked,
             unknown);
    if (checked == 0 || unknown != 0) begin
      $error("probe: a gate enable not known after reset");
    end
  end

endmodule
