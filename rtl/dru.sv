// JUNEDA-DRU top level

module dru #(
  parameter int LANES = dru_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cost_tvalid,
  output logic         cost_tready,
  input  logic [255:0] cost_tdata,
  input  logic         cost_tlast,
  input  logic [1:0]   cost_tuser,

  input  logic         guide_tvalid,
  output logic         guide_tready,
  input  logic [63:0]  guide_tdata,
  input  logic         guide_tlast,
  input  logic         guide_tuser,

  output logic         depth_tvalid,
  input  logic         depth_tready,
  output logic [31:0]  depth_tdata,
  output logic         depth_tlast,
  output logic         depth_tuser,

  output logic [2:0]   status_err,

  input  logic         scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int COST_WIDTH = 256 + 1 + 2;
  localparam int INDEX_BITS = dru_pkg::index_width(LANES);

  logic                  reset;

  // Cost beats after the skid
  logic                  cost_valid;
  logic                  cost_ready;
  logic [COST_WIDTH-1:0] cost_beat;
  logic [255:0]          cost_data;
  logic                  cost_last;
  logic [1:0]            cost_user;
  logic                  cost_row_open;

  // Tables
  logic [1023:0]         range_table;
  logic [15:0]           temperature;
  logic                  current_bank;
  logic                  bank_switch;
  logic                  packet_hold;
  logic                  temperature_read;

  // Pixel issue
  logic                  pix_valid;
  logic [9:0]            pix_guide;
  logic [9:0]            pix_sample_a;
  logic [9:0]            pix_sample_b;
  logic [9:0]            pix_sample_c;
  logic [9:0]            pix_sample_d;
  logic [1:0]            pix_dx;
  logic [1:0]            pix_dy;
  logic                  pix_bank;
  logic [3:0]            pix_tag;

  // Weights
  logic                  w_valid;
  logic [8:0]            w_norm_a;
  logic [8:0]            w_norm_b;
  logic [8:0]            w_norm_c;
  logic [8:0]            w_norm_d;
  logic                  w_bank;
  logic [3:0]            w_tag;

  logic [255:0]          cost_word_b;
  logic [255:0]          cost_word_d;

  // Blended costs
  logic                  b_valid;
  logic [LANES*10-1:0]   b_cost;
  logic [INDEX_BITS-1:0] b_index;
  logic                  b_bank;
  logic [3:0]            b_tag;

  // Sums
  logic                  s_valid;
  logic [20:0]           s_sum0;
  logic [23:0]           s_sum1;
  logic [28:0]           s_sum2;
  logic [3:0]            s_tag;

  logic                  result_taken;
  logic                  cost_error;
  logic                  config_error;
  logic                  guide_error;

  // Registered reset, active high
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Tie scan outputs low until stitching
  assign scan_out = 8'h00;

  // Cost input
  dru_axis_skid #(
    .WIDTH (COST_WIDTH)
  ) u_cost_skid (
    .clk       (clk),
    .reset     (reset),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (cost_tvalid),
    .in_ready  (cost_tready),
    .in_data   ({cost_tuser, cost_tlast, cost_tdata}),
    .out_valid (cost_valid),
    .out_ready (cost_ready),
    .out_data  (cost_beat)
  );

  assign cost_data = cost_beat[255:0];
  assign cost_last = cost_beat[256];
  assign cost_user = cost_beat[258:257];

  // Configuration packets and table banks
  dru_config u_config (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .beat_valid   (cost_valid & cost_ready),
    .beat_data    (cost_data),
    .beat_last    (cost_last),
    .beat_user    (cost_user),
    .row_open     (cost_row_open),
    .bank_switch  (bank_switch),
    .issue_valid  (pix_valid),
    .issue_bank   (pix_bank),
    .read_valid   (temperature_read),
    .read_bank    (b_bank),
    .packet_hold  (packet_hold),
    .range_table  (range_table),
    .temperature  (temperature),
    .current_bank (current_bank),
    .config_error (config_error)
  );

  // Row slots, guide store, admission
  dru_linebuf #(
    .LANES (LANES)
  ) u_linebuf (
    .clk           (clk),
    .reset         (reset),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cost_valid    (cost_valid),
    .cost_ready    (cost_ready),
    .cost_data     (cost_data),
    .cost_last     (cost_last),
    .cost_user     (cost_user),
    .cost_row_open (cost_row_open),
    .packet_hold   (packet_hold),
    .guide_tvalid  (guide_tvalid),
    .guide_tready  (guide_tready),
    .guide_tdata   (guide_tdata),
    .guide_tlast   (guide_tlast),
    .guide_tuser   (guide_tuser),
    .current_bank  (current_bank),
    .bank_switch   (bank_switch),
    .pix_valid     (pix_valid),
    .pix_guide     (pix_guide),
    .pix_sample_a  (pix_sample_a),
    .pix_sample_b  (pix_sample_b),
    .pix_sample_c  (pix_sample_c),
    .pix_sample_d  (pix_sample_d),
    .pix_dx        (pix_dx),
    .pix_dy        (pix_dy),
    .pix_bank      (pix_bank),
    .pix_tag       (pix_tag),
    .cost_word_b   (cost_word_b),
    .cost_word_d   (cost_word_d),
    .result_taken  (result_taken),
    .cost_error    (cost_error),
    .guide_error   (guide_error)
  );

  // Weight unit
  dru_weight #(
    .LANES (LANES)
  ) u_weight (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .pix_valid    (pix_valid),
    .pix_guide    (pix_guide),
    .pix_sample_a (pix_sample_a),
    .pix_sample_b (pix_sample_b),
    .pix_sample_c (pix_sample_c),
    .pix_sample_d (pix_sample_d),
    .pix_dx       (pix_dx),
    .pix_dy       (pix_dy),
    .pix_bank     (pix_bank),
    .pix_tag      (pix_tag),
    .range_table  (range_table),
    .w_valid      (w_valid),
    .w_norm_a     (w_norm_a),
    .w_norm_b     (w_norm_b),
    .w_norm_c     (w_norm_c),
    .w_norm_d     (w_norm_d),
    .w_bank       (w_bank),
    .w_tag        (w_tag)
  );

  // Blend lanes
  dru_blend #(
    .LANES (LANES)
  ) u_blend (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .w_valid     (w_valid),
    .w_norm_a    (w_norm_a),
    .w_norm_b    (w_norm_b),
    .w_norm_c    (w_norm_c),
    .w_norm_d    (w_norm_d),
    .w_bank      (w_bank),
    .w_tag       (w_tag),
    .cost_word_b (cost_word_b),
    .cost_word_d (cost_word_d),
    .b_valid     (b_valid),
    .b_cost      (b_cost),
    .b_index     (b_index),
    .b_bank      (b_bank),
    .b_tag       (b_tag)
  );

  // The softmax reads the temperature with a pixel's last blended group
  assign temperature_read = b_valid & (b_index == INDEX_BITS'(dru_pkg::pixel_cycles(LANES) - 1));

  // Softmax stage
  dru_softmax #(
    .LANES (LANES)
  ) u_softmax (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .b_valid     (b_valid),
    .b_cost      (b_cost),
    .b_index     (b_index),
    .b_bank      (b_bank),
    .b_tag       (b_tag),
    .temperature (temperature),
    .s_valid     (s_valid),
    .s_sum0      (s_sum0),
    .s_sum1      (s_sum1),
    .s_sum2      (s_sum2),
    .s_tag       (s_tag)
  );

  // Regression stage and result port
  dru_regress #(
    .LANES (LANES)
  ) u_regress (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .s_valid      (s_valid),
    .s_sum0       (s_sum0),
    .s_sum1       (s_sum1),
    .s_sum2       (s_sum2),
    .s_tag        (s_tag),
    .depth_tvalid (depth_tvalid),
    .depth_tready (depth_tready),
    .depth_tdata  (depth_tdata),
    .depth_tlast  (depth_tlast),
    .depth_tuser  (depth_tuser)
  );

  assign result_taken = depth_tvalid & depth_tready;

  assign status_err = {guide_error, config_error, cost_error};

endmodule
