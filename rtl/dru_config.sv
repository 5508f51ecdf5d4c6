// Table banks and packet decoder

module dru_config (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // cost beats leaving the skid
  input  logic          beat_valid,
  input  logic [255:0]  beat_data,
  input  logic          beat_last,
  input  logic [1:0]    beat_user,
  input  logic          row_open,

  input  logic          bank_switch,

  // pixels issued and pixels whose temperature is read
  input  logic          issue_valid,
  input  logic          issue_bank,
  input  logic          read_valid,
  input  logic          read_bank,
  output logic          packet_hold,

  output logic [1023:0] range_table,
  output logic [15:0]   temperature,
  output logic          current_bank,
  output logic          config_error
);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_OPEN,
    PACKET_BAD,
    PACKET_COMPLETE
  } packet_state_t;

  // R[i] = 255 - 4i
  function automatic logic [511:0] default_range();
    logic [511:0] table_bits;
    for (int i = 0; i < 64; i++) begin
      table_bits[8*i +: 8] = 8'(255 - 4 * i);
    end
    return table_bits;
  endfunction

  localparam logic [511:0] DEFAULT_RANGE = default_range();
  localparam logic [7:0] DEFAULT_TEMPERATURE = 8'd16;
  localparam int FLIGHT_BITS = dru_pkg::count_width(dru_pkg::QUEUE_DEPTH + 1);

  packet_state_t packet_state;
  packet_state_t packet_state_next;
  logic [1:0]    packet_index;
  logic [1:0]    packet_index_next;
  logic          packet_bank;
  logic          packet_bank_next;
  logic          pending;
  logic          pending_next;
  logic          switch_now;
  logic          bank_after_switch;
  logic          error_set;
  logic          complete_bad;

  logic          config_beat;
  logic          data_beat;
  logic          opening;
  logic [1:0]    beat_index;
  logic          write_bank;
  logic          beat_written;
  logic [1:0]    bank_busy;


  assign config_beat = beat_valid & beat_user[1];
  assign data_beat = beat_valid & !beat_user[1];

  // Switch banks for a start-of-frame guide beat
  assign switch_now = bank_switch & pending;
  assign bank_after_switch = current_bank ^ switch_now;

  // Open a packet into the bank that is not current after any switch
  assign opening = (packet_state == PACKET_IDLE) | (packet_state == PACKET_COMPLETE);
  assign beat_index = opening ? 2'd0 : packet_index;
  assign write_bank = opening ? !bank_after_switch : packet_bank;
  assign beat_written = config_beat & !row_open & (opening | (packet_state == PACKET_OPEN));

  // Count pixels between issue and their temperature read, by bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_flight
    logic [FLIGHT_BITS-1:0] in_flight;

    always_ff @(posedge clk) begin
      if (reset) begin
        in_flight <= '0;
      end else begin
        in_flight <= in_flight + FLIGHT_BITS'(issue_valid & (issue_bank == bank))
                               - FLIGHT_BITS'(read_valid & (read_bank == bank));
      end
    end

    assign bank_busy[bank] = (in_flight != '0);
  end

  // Hold packet beats while earlier pixels still read the bank that a new
  // packet would write. After a frame of one row, or a packet after the
  // first row, a packet's first beat can leave the skid with the switch,
  // before the last pixels of the frame before have read their temperature.
  assign packet_hold = bank_busy[!bank_after_switch];

  // Refuse a complete packet whose temperature is 0. The check reads the
  // written register in the cycle after the last beat, so bit 1 rises an
  // edge later than for a packet of the wrong length.
  assign complete_bad = (packet_state == PACKET_COMPLETE) & (temperature[8*packet_bank +: 8] == 8'd0);

  // Decode packet beats and the data beat after a packet
  always_comb begin
    packet_state_next = packet_state;
    packet_index_next = packet_index;
    packet_bank_next = packet_bank;
    pending_next = pending & !switch_now;
    error_set = 1'b0;

    if (config_beat) begin
      if (row_open) begin
        error_set = 1'b1;
        pending_next = 1'b0;
        if (beat_last) begin
          packet_state_next = PACKET_IDLE;
        end else begin
          packet_state_next = PACKET_BAD;
        end
      end else if (!opening && packet_state == PACKET_BAD) begin
        if (beat_last) begin
          packet_state_next = PACKET_IDLE;
        end
      end else begin
        if (opening) begin
          pending_next = 1'b0;
          packet_bank_next = write_bank;
        end
        packet_index_next = beat_index + 2'd1;
        if (beat_last && beat_index == 2'd2) begin
          packet_state_next = PACKET_COMPLETE;
        end else if (beat_last || beat_index == 2'd2) begin
          error_set = 1'b1;
          pending_next = 1'b0;
          if (beat_last) begin
            packet_state_next = PACKET_IDLE;
          end else begin
            packet_state_next = PACKET_BAD;
          end
        end else begin
          packet_state_next = PACKET_OPEN;
        end
      end
    end

    if (data_beat) begin
      if (packet_state == PACKET_COMPLETE) begin
        if (beat_user[0]) begin
          pending_next = 1'b1;
        end else begin
          error_set = 1'b1;
        end
      end else if (packet_state == PACKET_OPEN) begin
        error_set = 1'b1;
        pending_next = 1'b0;
      end
      packet_state_next = PACKET_IDLE;
    end

    if (complete_bad) begin
      error_set = 1'b1;
      pending_next = 1'b0;
    end
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_state <= PACKET_IDLE;
      packet_index <= 2'd0;
      packet_bank <= 1'b1;
      pending <= 1'b0;
      current_bank <= 1'b0;
      config_error <= 1'b0;
    end else begin
      packet_state <= packet_state_next;
      packet_index <= packet_index_next;
      packet_bank <= packet_bank_next;
      pending <= pending_next;
      current_bank <= bank_after_switch;
      config_error <= config_error | error_set;
    end
  end

  // Table registers, one gated group per bank and beat
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         load_low;
    logic         load_high;
    logic         load_temperature;
    logic         low_clk;
    logic         high_clk;
    logic         temperature_clk;
    logic [255:0] range_low;
    logic [255:0] range_high;
    logic [7:0]   temperature_bank;

    assign load_low = beat_written & (write_bank == bank) & (beat_index == 2'd0);
    assign load_high = beat_written & (write_bank == bank) & (beat_index == 2'd1);
    assign load_temperature = beat_written & (write_bank == bank) & (beat_index == 2'd2);

    dru_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (load_low | reset),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    dru_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (load_high | reset),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    dru_clock_gate u_temperature_gate (
      .clk       (clk),
      .enable    (load_temperature | reset),
      .scan_en   (scan_en),
      .gated_clk (temperature_clk)
    );

    always_ff @(posedge low_clk) begin
      if (reset) begin
        range_low <= DEFAULT_RANGE[255:0];
      end else begin
        range_low <= beat_data;
      end
    end

    always_ff @(posedge high_clk) begin
      if (reset) begin
        range_high <= DEFAULT_RANGE[511:256];
      end else begin
        range_high <= beat_data;
      end
    end

    always_ff @(posedge temperature_clk) begin
      if (reset) begin
        temperature_bank <= DEFAULT_TEMPERATURE;
      end else begin
        temperature_bank <= beat_data[7:0];
      end
    end

    assign range_table[512*bank +: 512] = {range_high, range_low};
    assign temperature[8*bank +: 8] = temperature_bank;
  end

endmodule
