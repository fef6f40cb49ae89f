// Reset source select

module sf_reset_select (
  input  wire test_mode,
  input  wire rst_n_pin,
  input  wire rst_n_synced,
  output wire rst
);

  wire test_mode_n;
  wire rst_n_selected;

  assign test_mode_n = ~test_mode;

  // Select with one kit cell because synthesis adds a consensus term to a plain mux, and that term joins the raw pin to
  // the functional reset behind the synchronizer.
  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n_pin),
    .B1 (test_mode_n),
    .B2 (rst_n_synced),
    .Y  (rst_n_selected)
  );

  assign rst = ~rst_n_selected;

endmodule
