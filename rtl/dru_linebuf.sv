// Line-buffer manager

module dru_linebuf #(
  parameter int LANES = dru_pkg::LANES
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,
  input  logic         scan_en,

  // cost beats leaving the skid
  input  logic         cost_valid,
  output logic         cost_ready,
  input  logic [255:0] cost_data,
  input  logic         cost_last,
  input  logic [1:0]   cost_user,
  output logic         cost_row_open,
  input  logic         packet_hold,

  // guide port
  input  logic         guide_tvalid,
  output logic         guide_tready,
  // bits 16n+15 to 16n+10 carry no pixel
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  guide_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         guide_tlast,
  input  logic         guide_tuser,

  // table banks
  input  logic         current_bank,
  output logic         bank_switch,

  // pixel issue
  output logic         pix_valid,
  output logic [9:0]   pix_guide,
  output logic [9:0]   pix_sample_a,
  output logic [9:0]   pix_sample_b,
  output logic [9:0]   pix_sample_c,
  output logic [9:0]   pix_sample_d,
  output logic [1:0]   pix_dx,
  output logic [1:0]   pix_dy,
  output logic         pix_bank,
  output logic [3:0]   pix_tag,

  // cost words of the beat, in the cycle of its first weights
  output logic [255:0] cost_word_b,
  output logic [255:0] cost_word_d,

  input  logic         result_taken,

  output logic         cost_error,
  output logic         guide_error
);

  localparam int PIXEL_CYCLES = dru_pkg::pixel_cycles(LANES);
  localparam int WEIGHT_LATENCY = dru_pkg::weight_latency(LANES);
  localparam int QUEUE_DEPTH = dru_pkg::QUEUE_DEPTH;
  localparam int BEAT_SPACING = 4 * PIXEL_CYCLES;
  localparam int SPACING_BITS = $clog2(BEAT_SPACING);
  localparam int TIMER_BITS = $clog2(PIXEL_CYCLES);
  localparam int DELAY_BITS = $clog2(WEIGHT_LATENCY);
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  localparam logic [SPACING_BITS-1:0] SPACING_LOAD = SPACING_BITS'(BEAT_SPACING - 3);
  localparam logic [TIMER_BITS-1:0] TIMER_LOAD = TIMER_BITS'(PIXEL_CYCLES - 1);
  localparam logic [DELAY_BITS-1:0] DELAY_LOAD = DELAY_BITS'(WEIGHT_LATENCY - 2);
  localparam logic [CREDIT_BITS-1:0] CREDIT_LIMIT = CREDIT_BITS'(QUEUE_DEPTH - 4);

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // Row slots
  logic [2:0]   slot_filling;
  logic [2:0]   slot_full;
  logic [2:0]   slot_start_of_frame;
  logic [2:0]   slot_start;
  logic [2:0]   slot_complete;
  logic [2:0]   slot_release;

  // Cost rows
  logic         row_clk;
  logic         cost_started;
  logic [7:0]   cost_beat;
  logic [1:0]   fill_slot;
  logic         cost_take;
  logic         cost_keep;
  logic [7:0]   cost_index;
  logic         cost_error_set;

  logic         write_clk;
  logic [255:0] cost_write_data;

  // Cost macros
  logic [2:0]   cost_ram_enable;
  logic [2:0]   cost_ram_write;
  logic [7:0]   cost_ram_address [3];
  logic [255:0] cost_ram_read [3];

  // Cost read schedule
  logic                  read_pending;
  logic [DELAY_BITS-1:0] read_delay;
  logic                  read_request;
  logic                  select_clk;
  logic [1:0]            read_select_b;
  logic [1:0]            read_select_d;

  // Guide input register
  logic         guide_in_clk;
  logic [39:0]  guide_in_pixels;
  logic         guide_in_last;
  logic         guide_in_start;
  logic         guide_in_flag;
  logic         guide_in_offered;
  logic         guide_accepted;

  // Guide position and frame
  logic         frame_started;
  logic         guide_dropping;
  logic         guide_holding;
  logic         position_clk;
  logic [7:0]   guide_beat;
  logic [1:0]   line_dy;
  logic [1:0]   line_group;
  logic [1:0]   row_slot;
  logic [1:0]   previous_slot;
  logic [1:0]   next_slot;
  logic         next_full;
  logic         next_start_of_frame;

  // First stage of an accepted beat
  logic         stage_active;
  logic         stage_go;
  logic         stage_release_old;
  logic         stage_skip_row;
  logic         stage_open_group;
  logic         stage_mismatch;
  logic         stage_count;
  logic         guide_error_set;
  logic         frame_check_fail;
  logic [1:0]   go_slot_b;
  logic [1:0]   go_slot_d;
  logic [7:0]   write_word;
  logic         write_parity;

  // Beat in issue
  logic         beat_clk;
  logic [7:0]   beat_word;
  logic         beat_parity;
  logic [1:0]   beat_dy;
  logic         beat_first_in_line;
  logic         beat_last_in_line;
  logic         beat_group_zero;
  logic         beat_start_of_frame;
  logic         beat_site_write;
  logic [1:0]   beat_slot_b;
  logic [1:0]   beat_slot_d;

  logic         read_stage;
  logic         issue_stage;

  // Guide and site macros
  logic [1:0]   guide_ram_enable;
  logic [1:0]   guide_ram_write;
  logic [1:0]   guide_read_enable;
  logic [7:0]   guide_ram_address;
  logic [63:0]  guide_ram_write_data;
  logic [63:0]  guide_ram_read [2];
  logic         site_ram_enable;
  logic         site_ram_write;
  logic [31:0]  site_write_data;

  // The guide words hold 40 bits of pixels and the site words 30 of samples
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  site_ram_read;
  logic [63:0]  guide_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Samples of the beat
  logic [9:0]   pixel [4];
  logic [9:0]   site_field [3];
  logic [9:0]   field_b;
  logic [9:0]   sample_a;
  logic [9:0]   sample_b;
  logic [9:0]   sample_c;
  logic [9:0]   sample_d;

  logic         capture_clk;
  logic [9:0]   held_pixel [1:3];
  logic [9:0]   held_sample_a;
  logic [9:0]   held_sample_b;
  logic [9:0]   held_sample_c;
  logic [9:0]   held_sample_d;
  logic [9:0]   previous_pixel3;
  logic [9:0]   previous_field;

  // Later pixels of the beat
  logic                  pixel_pending;
  logic [1:0]            pixel_index;
  logic [TIMER_BITS-1:0] pixel_timer;
  logic                  pixel_later;

  // Admission
  logic [SPACING_BITS-1:0] spacing_count;
  logic [CREDIT_BITS-1:0]  credits_used;
  logic                    taken_delayed;
  logic                    may_open;
  logic                    rows_ready;

  // Cost rows

  assign cost_row_open = (cost_beat != 8'd0);

  // Stall between rows while the next slot of the rotation is in use, and
  // hold a packet's first beat while its bank is still read
  assign cost_ready = cost_row_open | !(slot_filling[fill_slot] | slot_full[fill_slot] | (cost_user[1] & packet_hold));

  assign cost_take = cost_valid & cost_ready & !cost_user[1];
  assign cost_keep = cost_take & (cost_started | cost_user[0]);
  assign cost_index = cost_user[0] ? 8'd0 : cost_beat;

  // Framing errors of the cost stream
  always_comb begin
    cost_error_set = 1'b0;
    if (cost_take && !cost_started && !cost_user[0]) begin
      cost_error_set = 1'b1;
    end
    if (cost_keep && cost_user[0] && cost_row_open) begin
      cost_error_set = 1'b1;
    end
    if (cost_keep && (cost_last != (cost_index == 8'd255))) begin
      cost_error_set = 1'b1;
    end
  end

  // Open and close rows in the fill slot
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot_events
    assign slot_start[slot] = cost_keep & (cost_index == 8'd0) & (fill_slot == slot);
    assign slot_complete[slot] = cost_keep & (cost_index == 8'd255) & (fill_slot == slot);
  end

  // Count the beats of the row in progress
  dru_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (cost_keep | reset),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset) begin
      cost_started <= 1'b0;
      cost_beat <= 8'd0;
    end else begin
      cost_started <= 1'b1;
      cost_beat <= cost_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot <= 2'd0;
      cost_error <= 1'b0;
    end else begin
      if (cost_keep && cost_index == 8'd255) begin
        fill_slot <= slot_after(fill_slot);
      end
      cost_error <= cost_error | cost_error_set;
    end
  end

  // Slot states
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_filling <= 3'b000;
      slot_full <= 3'b000;
      slot_start_of_frame <= 3'b000;
    end else begin
      slot_filling <= (slot_filling | slot_start) & ~slot_complete;
      slot_full <= (slot_full | slot_complete) & ~slot_release;
      for (int slot = 0; slot < 3; slot++) begin
        if (slot_start[slot]) begin
          slot_start_of_frame[slot] <= cost_user[0];
        end
      end
    end
  end

  // Write register in front of the three macros
  dru_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (cost_keep),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    cost_write_data <= cost_data;
  end

  // Cost macros

  // Request the reads of a beat WEIGHT_LATENCY - 1 cycles after its issue
  assign read_request = read_pending & (read_delay == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_delay <= '0;
    end else if (read_stage) begin
      read_pending <= 1'b1;
      read_delay <= DELAY_LOAD;
    end else if (read_request) begin
      read_pending <= 1'b0;
    end else if (read_pending) begin
      read_delay <= read_delay - 1'b1;
    end
  end

  dru_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (read_request),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_select_b <= beat_slot_b;
    read_select_d <= beat_slot_d;
  end

  // Drive every macro pin from a register. Writes go to the filling slot and
  // reads to the slots of the line group, so one macro never sees both.
  for (genvar slot = 0; slot < 3; slot++) begin : g_cost_ram
    logic write_here;
    logic read_here;

    assign write_here = cost_keep & (fill_slot == slot);
    assign read_here = read_request & ((beat_slot_b == slot) | (beat_slot_d == slot));

    always_ff @(posedge clk) begin
      if (reset) begin
        cost_ram_enable[slot] <= 1'b0;
        cost_ram_write[slot] <= 1'b0;
      end else begin
        cost_ram_enable[slot] <= write_here | read_here;
        cost_ram_write[slot] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      cost_ram_address[slot] <= write_here ? cost_index : beat_word;
    end

    dru_sram_256x256 u_cost_ram (
      .clk        (clk),
      .enable     (cost_ram_enable[slot]),
      .write      (cost_ram_write[slot]),
      .address    (cost_ram_address[slot]),
      .write_data (cost_write_data),
      .read_data  (cost_ram_read[slot])
    );
  end

  // Steer row k-1 to word B and row k to word D
  always_comb begin
    case (read_select_b)
      2'd0:    cost_word_b = cost_ram_read[0];
      2'd1:    cost_word_b = cost_ram_read[1];
      default: cost_word_b = cost_ram_read[2];
    endcase
    case (read_select_d)
      2'd0:    cost_word_d = cost_ram_read[0];
      2'd1:    cost_word_d = cost_ram_read[1];
      default: cost_word_d = cost_ram_read[2];
    endcase
  end

  // Guide input register

  // Pins go straight into registers. The data registers load only while
  // ready is offered, and the copy of ready marks the cycle after a transfer.
  dru_clock_gate u_guide_in_gate (
    .clk       (clk),
    .enable    (guide_tready),
    .scan_en   (scan_en),
    .gated_clk (guide_in_clk)
  );

  always_ff @(posedge guide_in_clk) begin
    guide_in_pixels <= {guide_tdata[57:48], guide_tdata[41:32], guide_tdata[25:16], guide_tdata[9:0]};
    guide_in_last <= guide_tlast;
    guide_in_start <= guide_tuser;
  end

  always_ff @(posedge clk) begin
    guide_in_flag <= guide_tvalid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      guide_in_offered <= 1'b0;
    end else begin
      guide_in_offered <= guide_tready;
    end
  end

  assign guide_accepted = guide_in_flag & guide_in_offered;

  // First stage: place the beat in its frame, line group and row slots

  assign next_slot = slot_after(row_slot);
  assign next_full = slot_full[next_slot];
  assign next_start_of_frame = slot_start_of_frame[next_slot];

  // A start-of-frame beat waits here while the rows of a longer cost frame
  // are dropped and until the next row with start of frame is complete
  assign stage_active = guide_accepted | guide_holding;

  assign frame_check_fail = (guide_beat != 8'd0) | (line_dy != 2'd0) | (line_group != 2'd3);

  always_comb begin
    stage_go = 1'b0;
    stage_release_old = 1'b0;
    stage_skip_row = 1'b0;
    stage_open_group = 1'b0;
    stage_mismatch = 1'b0;
    stage_count = 1'b0;
    guide_error_set = 1'b0;
    go_slot_b = previous_slot;
    go_slot_d = row_slot;

    if (stage_active) begin
      if (guide_in_start) begin
        stage_release_old = guide_accepted & frame_started;
        stage_skip_row = next_full & !next_start_of_frame;
        stage_go = next_full & next_start_of_frame;
        go_slot_b = next_slot;
        go_slot_d = next_slot;
        if (stage_skip_row) begin
          guide_error_set = 1'b1;
        end
        if (guide_accepted && frame_started && frame_check_fail) begin
          guide_error_set = 1'b1;
        end
        if (guide_accepted && guide_in_last) begin
          guide_error_set = 1'b1;
        end
      end else if (!frame_started) begin
        guide_error_set = 1'b1;
      end else begin
        stage_count = 1'b1;
        if (!guide_dropping) begin
          if (guide_beat == 8'd0 && line_dy == 2'd0) begin
            stage_mismatch = next_start_of_frame;
            stage_open_group = !next_start_of_frame;
          end
          stage_go = !stage_mismatch;
        end
        if (stage_open_group) begin
          go_slot_b = row_slot;
          go_slot_d = next_slot;
        end
        if (stage_mismatch) begin
          guide_error_set = 1'b1;
        end
        if (guide_in_last != (guide_beat == 8'd255)) begin
          guide_error_set = 1'b1;
        end
      end
    end
  end

  // Free the slots that no line group reads again
  always_comb begin
    slot_release = 3'b000;
    if (stage_release_old) begin
      slot_release[previous_slot] = 1'b1;
      slot_release[row_slot] = 1'b1;
    end
    if (stage_skip_row) begin
      slot_release[next_slot] = 1'b1;
    end
    if (stage_open_group && previous_slot != row_slot) begin
      slot_release[previous_slot] = 1'b1;
    end
  end

  // Frame and slot state of the guide stream
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_started <= 1'b0;
      guide_dropping <= 1'b0;
      guide_holding <= 1'b0;
      row_slot <= 2'd2;
      previous_slot <= 2'd2;
      guide_error <= 1'b0;
    end else begin
      guide_error <= guide_error | guide_error_set;

      if (stage_active && guide_in_start) begin
        guide_holding <= !stage_go;
        if (stage_skip_row) begin
          row_slot <= next_slot;
        end
        if (stage_go) begin
          frame_started <= 1'b1;
          guide_dropping <= 1'b0;
          row_slot <= next_slot;
          previous_slot <= next_slot;
        end
      end

      if (stage_mismatch) begin
        guide_dropping <= 1'b1;
      end

      if (stage_open_group) begin
        previous_slot <= row_slot;
        row_slot <= next_slot;
      end
    end
  end

  // Count beats into lines and lines into groups of four
  dru_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (stage_count | (stage_go & guide_in_start) | reset),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (reset) begin
      guide_beat <= 8'd0;
      line_dy <= 2'd0;
      line_group <= 2'd0;
    end else if (guide_in_start) begin
      guide_beat <= 8'd1;
      line_dy <= 2'd0;
      line_group <= 2'd0;
    end else begin
      guide_beat <= guide_beat + 8'd1;
      if (guide_beat == 8'd255) begin
        line_dy <= line_dy + 2'd1;
        if (line_dy == 2'd3 && line_group != 2'd3) begin
          line_group <= line_group + 2'd1;
        end
      end
    end
  end

  // Beat fields for the issue
  dru_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (stage_go),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_word <= write_word;
    beat_parity <= write_parity;
    beat_dy <= guide_in_start ? 2'd0 : line_dy;
    beat_first_in_line <= (write_word == 8'd0);
    beat_last_in_line <= (write_word == 8'd255);
    beat_group_zero <= guide_in_start | (line_group == 2'd0);
    beat_start_of_frame <= guide_in_start;
    beat_site_write <= !guide_in_start & (line_dy == 2'd3);
    beat_slot_b <= go_slot_b;
    beat_slot_d <= go_slot_d;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage <= 1'b0;
      issue_stage <= 1'b0;
    end else begin
      read_stage <= stage_go;
      issue_stage <= read_stage;
    end
  end

  // Switch table banks ahead of the first pixel of a frame
  assign bank_switch = read_stage & beat_start_of_frame;

  // Guide line store and site memory

  // Write the beat in its first stage and read it back in the next cycle
  assign write_word = guide_in_start ? 8'd0 : guide_beat;
  assign write_parity = guide_in_start ? 1'b0 : line_dy[0];
  assign guide_ram_address = guide_accepted ? write_word : beat_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      guide_read_enable <= 2'b00;
    end else begin
      guide_read_enable[0] <= stage_go & !write_parity;
      guide_read_enable[1] <= stage_go & write_parity;
    end
  end

  assign guide_ram_write_data = {24'd0, guide_in_pixels};

  for (genvar bank = 0; bank < 2; bank++) begin : g_guide_ram
    assign guide_ram_write[bank] = guide_accepted & (write_parity == bank);
    assign guide_ram_enable[bank] = guide_ram_write[bank] | guide_read_enable[bank];

    dru_sram_256x64 u_guide_ram (
      .clk        (clk),
      .enable     (guide_ram_enable[bank]),
      .write      (guide_ram_write[bank]),
      .address    (guide_ram_address),
      .write_data (guide_ram_write_data),
      .read_data  (guide_ram_read[bank])
    );
  end

  // Read the site word with the guide word, write it back a cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      site_ram_enable <= 1'b0;
      site_ram_write <= 1'b0;
    end else begin
      site_ram_enable <= stage_go | (read_stage & beat_site_write);
      site_ram_write <= read_stage & beat_site_write;
    end
  end

  dru_sram_256x32 u_site_ram (
    .clk        (clk),
    .enable     (site_ram_enable),
    .write      (site_ram_write),
    .address    (beat_word),
    .write_data (site_write_data),
    .read_data  (site_ram_read)
  );

  // Samples of the beat, from the read data in its issue cycle

  assign guide_word = beat_parity ? guide_ram_read[1] : guide_ram_read[0];

  for (genvar n = 0; n < 4; n++) begin : g_pixel
    assign pixel[n] = guide_word[10*n +: 10];
  end

  for (genvar field = 0; field < 3; field++) begin : g_site_field
    assign site_field[field] = site_ram_read[10*field +: 10];
    assign site_write_data[10*field +: 10] = (beat_slot_d == field) ? pixel[3] : site_field[field];
  end

  assign site_write_data[31:30] = 2'b00;

  always_comb begin
    case (beat_slot_b)
      2'd0:    field_b = site_field[0];
      2'd1:    field_b = site_field[1];
      default: field_b = site_field[2];
    endcase
  end

  // Sites A and C take B and D on beat 0, sites A and B take C and D for k = 0
  assign sample_d = pixel[3];
  assign sample_c = beat_first_in_line ? pixel[3] : previous_pixel3;
  assign sample_b = beat_group_zero ? sample_d : field_b;
  assign sample_a = beat_group_zero ? sample_c : (beat_first_in_line ? field_b : previous_field);

  dru_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (issue_stage),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_pixel[1] <= pixel[1];
    held_pixel[2] <= pixel[2];
    held_pixel[3] <= pixel[3];
    held_sample_a <= sample_a;
    held_sample_b <= sample_b;
    held_sample_c <= sample_c;
    held_sample_d <= sample_d;
    previous_pixel3 <= pixel[3];
    previous_field <= field_b;
  end

  // Pixel issue

  assign pixel_later = pixel_pending & (pixel_timer == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_pending <= 1'b0;
      pixel_index <= 2'd0;
      pixel_timer <= '0;
    end else if (issue_stage) begin
      pixel_pending <= 1'b1;
      pixel_index <= 2'd1;
      pixel_timer <= TIMER_LOAD;
    end else if (pixel_later) begin
      pixel_pending <= (pixel_index != 2'd3);
      pixel_index <= pixel_index + 2'd1;
      pixel_timer <= TIMER_LOAD;
    end else if (pixel_pending) begin
      pixel_timer <= pixel_timer - 1'b1;
    end
  end

  assign pix_valid = issue_stage | pixel_later;
  assign pix_dx = issue_stage ? 2'd0 : pixel_index;
  assign pix_dy = beat_dy;
  assign pix_bank = current_bank;

  always_comb begin
    if (issue_stage) begin
      pix_guide = pixel[0];
      pix_sample_a = sample_a;
      pix_sample_b = sample_b;
      pix_sample_c = sample_c;
      pix_sample_d = sample_d;
    end else begin
      case (pixel_index)
        2'd1:    pix_guide = held_pixel[1];
        2'd2:    pix_guide = held_pixel[2];
        default: pix_guide = held_pixel[3];
      endcase
      pix_sample_a = held_sample_a;
      pix_sample_b = held_sample_b;
      pix_sample_c = held_sample_c;
      pix_sample_d = held_sample_d;
    end
  end

  assign pix_tag[0] = issue_stage;
  assign pix_tag[1] = beat_first_in_line;
  assign pix_tag[2] = !issue_stage & beat_last_in_line & (pixel_index == 2'd3);
  assign pix_tag[3] = issue_stage & beat_start_of_frame;

  // Admission

  // Credits: four per beat at admission, one back per result taken at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_delayed <= 1'b0;
      credits_used <= '0;
      spacing_count <= '0;
    end else begin
      taken_delayed <= result_taken;
      credits_used <= credits_used + (stage_go ? CREDIT_BITS'(4) : '0) - CREDIT_BITS'(taken_delayed);
      if (stage_go) begin
        spacing_count <= SPACING_LOAD;
      end else if (spacing_count != '0) begin
        spacing_count <= spacing_count - 1'b1;
      end
    end
  end

  // Only a beat that may open a line group or a frame needs the next row
  assign may_open = !frame_started | guide_dropping | ((guide_beat == 8'd0) & (line_dy == 2'd0));
  assign rows_ready = !may_open | next_full;

  // Offer ready only for a beat that will issue its first pixel three cycles
  // after the transfer. Ready is never offered two cycles running, because
  // the transfer that it allows is seen only a cycle later.
  always_ff @(posedge clk) begin
    guide_tready <= rst_n
                    & !reset
                    & !guide_tready
                    & !stage_active
                    & (spacing_count == '0)
                    & rows_ready
                    & (credits_used <= CREDIT_LIMIT);
  end

endmodule
