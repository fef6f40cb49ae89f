// Orpine-SF snoop filter slice

module orpine_sf #(
  parameter STREAM_REGS = 10
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        snp0_valid,
  input  wire [37:0] snp0_addr,
  input  wire [3:0]  snp0_opcode,
  input  wire [7:0]  snp0_rid,
  output wire        snp0_credit,
  output wire        rsp0_valid,
  output wire [7:0]  rsp0_rid,
  output wire        rsp0_forwarded,

  input  wire        snp1_valid,
  input  wire [37:0] snp1_addr,
  input  wire [3:0]  snp1_opcode,
  input  wire [7:0]  snp1_rid,
  output wire        snp1_credit,
  output wire        rsp1_valid,
  output wire [7:0]  rsp1_rid,
  output wire        rsp1_forwarded,

  input  wire        snp2_valid,
  input  wire [37:0] snp2_addr,
  input  wire [3:0]  snp2_opcode,
  input  wire [7:0]  snp2_rid,
  output wire        snp2_credit,
  output wire        rsp2_valid,
  output wire [7:0]  rsp2_rid,
  output wire        rsp2_forwarded,

  input  wire        snp3_valid,
  input  wire [37:0] snp3_addr,
  input  wire [3:0]  snp3_opcode,
  input  wire [7:0]  snp3_rid,
  output wire        snp3_credit,
  output wire        rsp3_valid,
  output wire [7:0]  rsp3_rid,
  output wire        rsp3_forwarded,

  output wire        fwd_valid,
  output wire [37:0] fwd_addr,
  output wire [2:0]  fwd_opcode,
  output wire [7:0]  fwd_rid,
  input  wire        fwd_ready,

  input  wire        fill_valid,
  input  wire [37:0] fill_addr,
  input  wire [6:0]  fill_set,
  input  wire [2:0]  fill_way,

  output wire        cfg_valid,
  output wire [7:0]  cfg_rid,
  output wire [31:0] cfg_data,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  wire         rst_n_synced;
  wire         rst;

  wire [3:0]   snoop_valid;
  wire [151:0] snoop_addr;
  wire [15:0]  snoop_opcode;
  wire [31:0]  snoop_rid;
  wire [3:0]   snoop_credit;
  wire [3:0]   response_valid;
  wire [31:0]  response_rid;
  wire [3:0]   response_forwarded;

  wire [151:0] s1_addr;
  wire [11:0]  s1_opcode;
  wire [31:0]  s1_rid;
  wire [3:0]   s1_snoop;
  wire [3:0]   s1_invalidate;
  wire [3:0]   s1_config;
  wire [3:0]   s1_error;
  wire [3:0]   release_response;

  wire [3:0]   range_hit_s2;
  wire [3:0]   stream_match_s3;
  wire [123:0] s3_tag;
  wire [3:0]   cache_hit_s4;
  wire [7:0]   cache_ways_s4;
  wire [3:0]   cache_init_busy;
  wire [511:0] rdata_all;

  wire [3:0]   queue_slot_enable;
  wire [3:0]   queue_write;
  wire [207:0] queue_data;
  wire [3:0]   head_valid;
  wire [207:0] head_data;
  wire [3:0]   pop;

  wire [3:0]   insert_valid;
  wire [37:0]  insert_addr;
  wire         insert_lookup_hit;
  wire [1:0]   insert_ways;

  wire [3:0]   config_valid;
  wire [3:0]   error_set;

  wire         f1_valid;
  wire [37:0]  f1_addr;
  wire [6:0]   f1_set;
  wire [2:0]   f1_way;
  wire         f2_valid;
  wire [37:0]  f2_addr;
  wire         f3_valid;
  wire [37:0]  f3_addr;
  wire         f4_valid;
  wire [37:0]  f4_addr;

  wire         filter_en;
  wire         affinity_hamming;
  wire [3:0]   range_en;
  wire [5:0]   threshold;
  wire [151:0] range_base;
  wire [151:0] range_limit;
  wire         bist_start;

  wire         stream_on;
  wire         active_set;
  wire         wrap_complete_f3;
  wire [9:0]   tracker_count;

  wire         bist_busy;
  wire         bist_done;
  wire [7:0]   bist_fail;
  wire         bist_end;
  wire         bist_ren;
  wire [6:0]   bist_raddr;
  wire         bist_wen;
  wire [6:0]   bist_waddr;
  wire [63:0]  bist_wdata;
  wire [63:0]  bist_wmask;

  // synchronize the reset, bypassed in test mode
  sf_sync u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_synced)
  );

  sf_reset_select u_reset_select (
    .test_mode    (test_mode),
    .rst_n_pin    (rst_n),
    .rst_n_synced (rst_n_synced),
    .rst          (rst)
  );

  // gather the channels
  assign snoop_valid = {snp3_valid, snp2_valid, snp1_valid, snp0_valid};
  assign snoop_addr = {snp3_addr, snp2_addr, snp1_addr, snp0_addr};
  assign snoop_opcode = {snp3_opcode, snp2_opcode, snp1_opcode, snp0_opcode};
  assign snoop_rid = {snp3_rid, snp2_rid, snp1_rid, snp0_rid};

  assign snp0_credit = snoop_credit[0];
  assign rsp0_valid = response_valid[0];
  assign rsp0_rid = response_rid[7:0];
  assign rsp0_forwarded = response_forwarded[0];
  assign snp1_credit = snoop_credit[1];
  assign rsp1_valid = response_valid[1];
  assign rsp1_rid = response_rid[15:8];
  assign rsp1_forwarded = response_forwarded[1];
  assign snp2_credit = snoop_credit[2];
  assign rsp2_valid = response_valid[2];
  assign rsp2_rid = response_rid[23:16];
  assign rsp2_forwarded = response_forwarded[2];
  assign snp3_credit = snoop_credit[3];
  assign rsp3_valid = response_valid[3];
  assign rsp3_rid = response_rid[31:24];
  assign rsp3_forwarded = response_forwarded[3];

  // port slices
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : slice

      sf_port_in #(
        .PORT (port)
      ) u_port_in (
        .clk              (clk),
        .rst              (rst),
        .snoop_valid      (snoop_valid[port]),
        .snoop_addr       (snoop_addr[port * 38 +: 38]),
        .snoop_opcode     (snoop_opcode[port * 4 +: 4]),
        .snoop_rid        (snoop_rid[port * 8 +: 8]),
        .snoop_credit     (snoop_credit[port]),
        .release_response (release_response[port]),
        .release_queue    (pop[port]),
        .s1_addr          (s1_addr[port * 38 +: 38]),
        .s1_opcode        (s1_opcode[port * 3 +: 3]),
        .s1_rid           (s1_rid[port * 8 +: 8]),
        .s1_snoop         (s1_snoop[port]),
        .s1_invalidate    (s1_invalidate[port]),
        .s1_config        (s1_config[port]),
        .s1_error         (s1_error[port])
      );

      sf_port_filter u_port_filter (
        .clk               (clk),
        .rst               (rst),
        .s1_snoop          (s1_snoop[port]),
        .s1_invalidate     (s1_invalidate[port]),
        .s1_config         (s1_config[port]),
        .s1_error          (s1_error[port]),
        .s1_addr           (s1_addr[port * 38 +: 38]),
        .s1_opcode         (s1_opcode[port * 3 +: 3]),
        .s1_rid            (s1_rid[port * 8 +: 8]),
        .fill_valid        (fill_valid),
        .fill_addr         (fill_addr),
        .f1_valid          (f1_valid),
        .f1_addr           (f1_addr),
        .f2_valid          (f2_valid),
        .f2_addr           (f2_addr),
        .f3_valid          (f3_valid),
        .f3_addr           (f3_addr),
        .f4_valid          (f4_valid),
        .f4_addr           (f4_addr),
        .filter_en         (filter_en),
        .stream_on         (stream_on),
        .range_hit_s2      (range_hit_s2[port]),
        .stream_match_s3   (stream_match_s3[port]),
        .cache_hit_s4      (cache_hit_s4[port]),
        .cache_ways_s4     (cache_ways_s4[port * 2 +: 2]),
        .s3_tag            (s3_tag[port * 31 +: 31]),
        .rsp_valid         (response_valid[port]),
        .rsp_rid           (response_rid[port * 8 +: 8]),
        .rsp_forwarded     (response_forwarded[port]),
        .release_response  (release_response[port]),
        .queue_slot_enable (queue_slot_enable[port]),
        .queue_write       (queue_write[port]),
        .queue_data        (queue_data[port * 52 +: 52]),
        .config_valid      (config_valid[port]),
        .error_set         (error_set[port])
      );

      sf_snoop_cache u_snoop_cache (
        .clk               (clk),
        .rst               (rst),
        .lookup_enable_s1  (s1_invalidate[port]),
        .lookup_index_s1   (s1_addr[port * 38 +: 7]),
        .lookup_tag_s3     (s3_tag[port * 31 +: 31]),
        .lookup_hit_s4     (cache_hit_s4[port]),
        .lookup_ways_s4    (cache_ways_s4[port * 2 +: 2]),
        .f1_valid          (f1_valid),
        .f1_addr           (f1_addr),
        .f2_valid          (f2_valid),
        .f2_addr           (f2_addr),
        .f3_valid          (f3_valid),
        .f3_addr           (f3_addr),
        .f4_valid          (f4_valid),
        .f4_addr           (f4_addr),
        .insert_valid      (insert_valid[port]),
        .insert_addr       (insert_addr),
        .insert_lookup_hit (insert_lookup_hit),
        .insert_ways       (insert_ways),
        .bist_busy         (bist_busy),
        .bist_end          (bist_end),
        .bist_ren          (bist_ren),
        .bist_raddr        (bist_raddr),
        .bist_wen          (bist_wen),
        .bist_waddr        (bist_waddr),
        .bist_wdata        (bist_wdata),
        .bist_wmask        (bist_wmask),
        .init_busy         (cache_init_busy[port]),
        .snoop_read_data   (rdata_all[port * 128 +: 64]),
        .fill_read_data    (rdata_all[port * 128 + 64 +: 64])
      );

      sf_fwd_queue u_fwd_queue (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .slot_enable (queue_slot_enable[port]),
        .write       (queue_write[port]),
        .write_data  (queue_data[port * 52 +: 52]),
        .pop         (pop[port]),
        .head_valid  (head_valid[port]),
        .head_data   (head_data[port * 52 +: 52])
      );

    end
  endgenerate

  // fill input
  sf_fill_in u_fill_in (
    .clk        (clk),
    .rst        (rst),
    .fill_valid (fill_valid),
    .fill_addr  (fill_addr),
    .fill_set   (fill_set),
    .fill_way   (fill_way),
    .f1_valid   (f1_valid),
    .f1_addr    (f1_addr),
    .f1_set     (f1_set),
    .f1_way     (f1_way),
    .f2_valid   (f2_valid),
    .f2_addr    (f2_addr),
    .f3_valid   (f3_valid),
    .f3_addr    (f3_addr),
    .f4_valid   (f4_valid),
    .f4_addr    (f4_addr)
  );

  // range filter
  sf_range u_range (
    .clk           (clk),
    .range_en      (range_en),
    .range_base    (range_base),
    .range_limit   (range_limit),
    .snoop_addr_s1 (s1_addr),
    .range_hit_s2  (range_hit_s2)
  );

  // stream registers
  sf_stream #(
    .STREAM_REGS (STREAM_REGS)
  ) u_stream (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .affinity_hamming (affinity_hamming),
    .threshold        (threshold),
    .snoop_addr_s1    (s1_addr),
    .f1_valid         (f1_valid),
    .f1_addr          (f1_addr),
    .wrap_complete_f3 (wrap_complete_f3),
    .stream_match_s3  (stream_match_s3),
    .stream_on        (stream_on),
    .active_set       (active_set)
  );

  // wrap tracker
  sf_wrap u_wrap (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .f1_valid         (f1_valid),
    .f1_set           (f1_set),
    .f1_way           (f1_way),
    .wrap_complete_f3 (wrap_complete_f3),
    .tracker_count    (tracker_count)
  );

  // configuration registers
  // Only channel 0 decodes slice packets, so the OR is its request alone.
  sf_cfg u_cfg (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .req_valid        (|config_valid),
    .req_write        (~queue_data[38]),
    .req_index        (queue_data[37:32]),
    .req_data         (queue_data[31:0]),
    .req_rid          (queue_data[48:41]),
    .err_set          (error_set),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .init_busy        (|cache_init_busy),
    .stream_on        (stream_on),
    .active_set       (active_set),
    .tracker_count    (tracker_count),
    .cfg_valid        (cfg_valid),
    .cfg_rid          (cfg_rid),
    .cfg_data         (cfg_data),
    .filter_en        (filter_en),
    .affinity_hamming (affinity_hamming),
    .range_en         (range_en),
    .threshold        (threshold),
    .range_base       (range_base),
    .range_limit      (range_limit),
    .bist_start       (bist_start)
  );

  // memory BIST
  sf_mbist u_mbist (
    .clk        (clk),
    .rst        (rst),
    .bist_start (bist_start),
    .rdata_all  (rdata_all),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .bist_end   (bist_end),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask)
  );

  // forward merge
  sf_fwd_merge u_fwd_merge (
    .clk               (clk),
    .rst               (rst),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .pop               (pop),
    .fwd_valid         (fwd_valid),
    .fwd_addr          (fwd_addr),
    .fwd_opcode        (fwd_opcode),
    .fwd_rid           (fwd_rid),
    .fwd_ready         (fwd_ready),
    .insert_valid      (insert_valid),
    .insert_addr       (insert_addr),
    .insert_lookup_hit (insert_lookup_hit),
    .insert_ways       (insert_ways)
  );

  // scan chains are stitched in layout
  assign scan_out = 8'd0;

endmodule
