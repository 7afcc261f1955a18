// ============================================================================
// tms_cur_ring.sv : current-frame line ring of four line RAMs
// ============================================================================

module tms_cur_ring #(
  parameter int WRITE_DELAY = 24
) (
  input  logic        clock,
  input  logic        clock_pipe,
  input  logic        test_enable,
  input  logic        reset,
  input  logic        advance,
  input  logic [1:0]  phase,

  input  logic        pixel_valid,
  input  logic [9:0]  pixel,
  input  logic        pixel_first,
  input  logic        pixel_last,
  input  logic [1:0]  pixel_macro,

  input  logic        search_restart,
  input  logic [11:0] search_line,
  input  logic [11:0] search_last_pixel,
  input  logic        search_pop,
  output logic        search_ready,
  output logic        search_primed,
  output logic [29:0] search_column,

  input  logic        gradient_restart,
  input  logic [11:0] gradient_line,
  input  logic [11:0] gradient_last_line,
  input  logic [11:0] gradient_last_pixel,
  input  logic        gradient_pop,
  output logic        gradient_ready,
  output logic        gradient_primed,
  output logic [29:0] gradient_column
);

  // ==========================================================================
  // Write-behind
  // ==========================================================================

  // Delay line
  // The valid bits take the reset, because the line is longer than the
  // shortest reset and would otherwise write stale pixels after it.
  logic [13:0]            delay [WRITE_DELAY];
  logic [WRITE_DELAY-1:0] delay_valid;

  always_ff @(posedge clock_pipe) begin
    delay[0] <= {pixel_first, pixel_last, pixel_macro, pixel};
    for (int i = 1; i < WRITE_DELAY; i++) begin
      delay[i] <= delay[i-1];
    end
  end

  always_ff @(posedge clock_pipe) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[WRITE_DELAY-2:0], pixel_valid};
    end
  end

  logic       late_valid;
  logic       late_first;
  logic       late_last;
  logic [1:0] late_macro;
  logic [9:0] late_pixel;

  assign late_valid = delay_valid[WRITE_DELAY-1];
  assign {late_first, late_last, late_macro, late_pixel} = delay[WRITE_DELAY-1];

  // Word assembly
  logic [1:0]  assemble_offset;
  logic [10:0] assemble_address;
  logic [19:0] assemble_word;
  logic [1:0]  offset;
  logic [10:0] address;
  logic [29:0] complete_word;
  logic        word_complete;

  assign offset = late_first ? 2'd0 : assemble_offset;
  assign address = late_first ? 11'd0 : assemble_address;
  assign word_complete = advance & late_valid & ((offset == 2'd2) | late_last);

  always_comb begin
    case (offset)
      2'd0:    complete_word = {20'd0, late_pixel};
      2'd1:    complete_word = {10'd0, late_pixel, assemble_word[9:0]};
      default: complete_word = {late_pixel, assemble_word};
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      assemble_offset <= 2'd0;
      assemble_address <= 11'd0;
    end else if (advance & late_valid) begin
      if (word_complete) begin
        assemble_offset <= 2'd0;
        assemble_address <= address + 11'd1;
      end else begin
        assemble_offset <= offset + 2'd1;
        assemble_address <= address;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (advance & late_valid) begin
      assemble_word <= complete_word[19:0];
    end
  end

  // Write queue, two entries
  // The last word of a line can complete one cycle after the word before it,
  // so a second entry holds it until the next write phase.
  logic [43:0] queue [2];
  logic [1:0]  queue_count;
  logic        queue_read;
  logic        queue_write;
  logic        write_issue;
  logic [29:0] write_data;
  logic [10:0] write_address;
  logic [1:0]  write_macro;
  logic        write_last;

  assign {write_last, write_macro, write_address, write_data} = queue[queue_read];
  assign write_issue = advance & (phase == 2'd0) & (queue_count != 2'd0);

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, word_complete} - {1'b0, write_issue};
      queue_read <= queue_read ^ write_issue;
      queue_write <= queue_write ^ word_complete;
    end
  end

  always_ff @(posedge clock) begin
    if (word_complete) begin
      queue[queue_write] <= {late_last, late_macro, address, complete_word};
    end
  end

  // ==========================================================================
  // Read streams
  // ==========================================================================

  logic [29:0] macro_data [4];

  // Row macros, one-hot
  // The search reads lines y-3 to y-1, the gradient lines o-1 to o+1.
  logic [3:0]  search_select [3];
  logic [3:0]  search_uses;
  logic [3:0]  gradient_select [3];
  logic [3:0]  gradient_uses;
  logic [11:0] gradient_above;
  logic [11:0] gradient_below;
  logic [1:0]  search_macro [3];
  logic [1:0]  gradient_macro [3];

  assign gradient_above = (gradient_line == 12'd0) ? 12'd0 : gradient_line - 12'd1;
  assign gradient_below = (gradient_line == gradient_last_line) ? gradient_line : gradient_line + 12'd1;

  assign search_macro[0] = search_line[1:0] - 2'd3;
  assign search_macro[1] = search_line[1:0] - 2'd2;
  assign search_macro[2] = search_line[1:0] - 2'd1;
  assign gradient_macro[0] = gradient_above[1:0];
  assign gradient_macro[1] = gradient_line[1:0];
  assign gradient_macro[2] = gradient_below[1:0];

  always_ff @(posedge clock) begin
    if (advance & search_restart) begin
      for (int row = 0; row < 3; row++) begin
        search_select[row] <= 4'(1) << search_macro[row];
      end
      search_uses <= (4'(1) << search_macro[0]) | (4'(1) << search_macro[1]) | (4'(1) << search_macro[2]);
    end
    if (advance & gradient_restart) begin
      for (int row = 0; row < 3; row++) begin
        gradient_select[row] <= 4'(1) << gradient_macro[row];
      end
      gradient_uses <= (4'(1) << gradient_macro[0]) | (4'(1) << gradient_macro[1]) | (4'(1) << gradient_macro[2]);
    end
  end

  // Stream inputs
  logic [119:0] slot_data;
  logic [11:0]  search_rows;
  logic [11:0]  gradient_rows;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_data[slot*30 +: 30] = macro_data[slot];
    end
    for (int row = 0; row < 3; row++) begin
      search_rows[row*4 +: 4] = search_select[row];
      gradient_rows[row*4 +: 4] = gradient_select[row];
    end
  end

  // Search stream
  logic        search_request;
  logic [10:0] search_address;
  logic [29:0] search_pixels;
  logic        search_finished;

  tms_read_stream #(.ROWS(3), .SLOTS(4), .SLOT_REGISTERS(1'b1)) u_search_stream (
    .clock        (clock),
    .clock_pipe   (clock_pipe),
    .test_enable  (test_enable),
    .reset        (reset),
    .advance      (advance),
    .restart      (search_restart),
    .last_pixel   (search_last_pixel),
    .phase_hit    (phase == 2'd1),
    .read_request (search_request),
    .read_address (search_address),
    .slot_data    (slot_data),
    .row_select   (search_rows),
    .pop          (search_pop),
    .ready        (search_ready),
    .primed       (search_primed),
    .finished     (search_finished),
    .pixel        (search_pixels)
  );

  // Gradient stream
  logic        gradient_request;
  logic [10:0] gradient_address;
  logic [29:0] gradient_pixels;
  logic        gradient_finished;

  tms_read_stream #(.ROWS(3), .SLOTS(4), .SLOT_REGISTERS(1'b1)) u_gradient_stream (
    .clock        (clock),
    .clock_pipe   (clock_pipe),
    .test_enable  (test_enable),
    .reset        (reset),
    .advance      (advance),
    .restart      (gradient_restart),
    .last_pixel   (gradient_last_pixel),
    .phase_hit    (phase == 2'd2),
    .read_request (gradient_request),
    .read_address (gradient_address),
    .slot_data    (slot_data),
    .row_select   (gradient_rows),
    .pop          (gradient_pop),
    .ready        (gradient_ready),
    .primed       (gradient_primed),
    .finished     (gradient_finished),
    .pixel        (gradient_pixels)
  );

  // Column outputs
  // The streams register each macro's pixel at its pin channel on the
  // pipeline clock and choose the row's macro behind those registers, so the
  // columns leave the ring with one AND-OR after a register, as a column
  // register would give them, and the long wires to the search and the
  // compensation start at a register.
  assign search_column = search_pixels;
  assign gradient_column = gradient_pixels;

  // ==========================================================================
  // Line RAMs
  // ==========================================================================

  logic [3:0] write_hit;
  logic [3:0] search_hit;
  logic [3:0] gradient_hit;

  for (genvar i = 0; i < 4; i++) begin : g_line
    logic        enable;
    logic [10:0] ram_address;

    assign write_hit[i] = write_issue & (write_macro == 2'(i));
    assign search_hit[i] = search_request & search_uses[i];
    assign gradient_hit[i] = gradient_request & gradient_uses[i];
    assign enable = write_hit[i] | search_hit[i] | gradient_hit[i];

    // Address by phase
    // Each requester owns one phase, so the phase alone picks the address and
    // the late request only drives the enable.
    always_comb begin
      case (phase)
        2'd0:    ram_address = write_address;
        2'd1:    ram_address = search_address;
        default: ram_address = gradient_address;
      endcase
    end

    tms_ram_line u_ram (
      .clock      (clock),
      .enable     (enable),
      .write      (write_hit[i]),
      .address    (ram_address),
      .write_data (write_data),
      .read_data  (macro_data[i])
    );
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Writer progress on the line that it is filling
  logic [1:0]  filling_macro;
  logic [10:0] filling_address;
  logic        filling;

  always_ff @(posedge clock) begin
    if (reset) begin
      filling <= 1'b0;
      filling_macro <= 2'd0;
      filling_address <= 11'd0;
    end else if (write_issue) begin
      filling <= ~write_last;
      filling_macro <= write_macro;
      filling_address <= write_address + 11'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      for (int i = 0; i < 4; i++) begin
        // one request per macro and cycle
        assert ({1'b0, write_hit[i]} + {1'b0, search_hit[i]} + {1'b0, gradient_hit[i]} <= 2'd1);
      end
      for (int row = 0; row < 3; row++) begin
        // a write never lands on a word that the gradient stream has still to read
        assert (!(write_issue && gradient_select[row][write_macro] && !gradient_finished && (gradient_address <= write_address)));
        // a read never runs ahead of the writer on the line being filled
        assert (!(search_request && filling && search_select[row][filling_macro] && (search_address >= filling_address)));
      end
    end
  end

endmodule
