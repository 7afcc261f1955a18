// ============================================================================
// tms_ref_ring.sv : reference line ring of eight line RAMs
// ============================================================================

module tms_ref_ring (
  input  logic        clock,
  input  logic        clock_pipe,
  input  logic        test_enable,
  input  logic        reset,
  input  logic        advance,
  input  logic [1:0]  phase,

  input  logic        write_valid,
  input  logic [2:0]  write_slot,
  input  logic [10:0] write_address,
  input  logic [29:0] write_data,

  input  logic        search_restart,
  input  logic        search_dummy,
  input  logic [2:0]  search_base,
  input  logic [11:0] search_line,
  input  logic [11:0] search_last_line,
  input  logic [11:0] search_last_pixel,
  input  logic        search_pop,
  output logic        search_ready,
  output logic        search_primed,
  output logic [59:0] search_column,

  input  logic        compensate_restart,
  input  logic        compensate_dummy,
  input  logic [2:0]  compensate_base,
  input  logic [11:0] compensate_line,
  input  logic [11:0] compensate_last_line,
  input  logic [11:0] compensate_last_pixel,
  input  logic        compensate_pop,
  output logic        compensate_ready,
  output logic        compensate_primed,
  output logic [49:0] compensate_column
);

  logic [29:0] macro_data [8];

  // Row placement
  // Consecutive lines sit in consecutive slots, so row r of a stream reads
  // the slot of its first row plus r. Rows beyond the frame repeat its edge
  // line and read no macro of their own. Each row's slot is held one-hot, so
  // the row select is an AND-OR of the eight macros.
  //
  // Decode in the cycle after the restart
  // The restart takes the line, the base slot and the last line into
  // registers, and the selects are decoded from those in the next cycle, so
  // the arithmetic runs from the ring's own registers and not behind the
  // sequencer's restart logic. The first pop of a line comes two cycles
  // after its restart at the earliest (a read, its landing, then the pop),
  // when the selects are loaded. A read may come in the cycle right after
  // the restart; for that cycle the macros used are all eight, a superset
  // whose extra words no row selects. A write into a free slot in that
  // cycle has the macro's address by priority, so the extra read costs no
  // write, only the power of a read.
  logic [7:0] search_select [6];
  logic [7:0] search_uses;
  logic       search_reads;
  logic [7:0] compensate_select [5];
  logic [7:0] compensate_uses;
  logic       compensate_reads;

  logic        search_decode;
  logic [11:0] search_line_q;
  logic [11:0] search_last_line_q;
  logic [2:0]  search_base_q;
  logic        compensate_decode;
  logic [11:0] compensate_line_q;
  logic [11:0] compensate_last_line_q;
  logic [2:0]  compensate_base_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      search_decode <= 1'b0;
      compensate_decode <= 1'b0;
    end else begin
      search_decode <= advance & search_restart;
      compensate_decode <= advance & compensate_restart;
    end
  end

  always_ff @(posedge clock) begin
    if (advance & search_restart) begin
      search_line_q <= search_line;
      search_last_line_q <= search_last_line;
      search_base_q <= search_base;
    end
    if (advance & compensate_restart) begin
      compensate_line_q <= compensate_line;
      compensate_last_line_q <= compensate_last_line;
      compensate_base_q <= compensate_base;
    end
  end

  // Selects of the next line, decoded from the restart values
  logic [5:0][7:0] search_select_next;
  logic [7:0]      search_uses_next;
  logic [4:0][7:0] compensate_select_next;
  logic [7:0]      compensate_uses_next;

  tms_row_decode #(.ROWS(6), .ABOVE(4)) u_search_decode (
    .line      (search_line_q),
    .last_line (search_last_line_q),
    .base      (search_base_q),
    .select    (search_select_next),
    .uses      (search_uses_next)
  );

  tms_row_decode #(.ROWS(5), .ABOVE(2)) u_compensate_decode (
    .line      (compensate_line_q),
    .last_line (compensate_last_line_q),
    .base      (compensate_base_q),
    .select    (compensate_select_next),
    .uses      (compensate_uses_next)
  );

  always_ff @(posedge clock) begin
    if (advance & search_restart) begin
      search_uses <= 8'hff;
      search_reads <= ~search_dummy;
    end else if (search_decode) begin
      for (int row = 0; row < 6; row++) begin
        search_select[row] <= search_select_next[row];
      end
      search_uses <= search_uses_next;
    end
    if (advance & compensate_restart) begin
      compensate_uses <= 8'hff;
      compensate_reads <= ~compensate_dummy;
    end else if (compensate_decode) begin
      for (int row = 0; row < 5; row++) begin
        compensate_select[row] <= compensate_select_next[row];
      end
      compensate_uses <= compensate_uses_next;
    end
  end

  // Stream inputs
  logic [239:0] slot_data;
  logic [47:0]  search_rows;
  logic [39:0]  compensate_rows;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_data[slot*30 +: 30] = macro_data[slot];
    end
    for (int row = 0; row < 6; row++) begin
      search_rows[row*8 +: 8] = search_select[row];
    end
    for (int row = 0; row < 5; row++) begin
      compensate_rows[row*8 +: 8] = compensate_select[row];
    end
  end

  // Search stream
  logic         search_request;
  logic [10:0]  search_address;
  logic [59:0]  search_pixels;
  logic         search_finished;

  tms_read_stream #(.ROWS(6), .SLOTS(8)) u_search_stream (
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

  // Compensation stream
  logic         compensate_request;
  logic [10:0]  compensate_address;
  logic [49:0]  compensate_pixels;
  logic         compensate_finished;

  tms_read_stream #(.ROWS(5), .SLOTS(8)) u_compensate_stream (
    .clock        (clock),
    .clock_pipe   (clock_pipe),
    .test_enable  (test_enable),
    .reset        (reset),
    .advance      (advance),
    .restart      (compensate_restart),
    .last_pixel   (compensate_last_pixel),
    .phase_hit    (phase == 2'd2),
    .read_request (compensate_request),
    .read_address (compensate_address),
    .slot_data    (slot_data),
    .row_select   (compensate_rows),
    .pop          (compensate_pop),
    .ready        (compensate_ready),
    .primed       (compensate_primed),
    .finished     (compensate_finished),
    .pixel        (compensate_pixels)
  );

  // Column registers
  always_ff @(posedge clock_pipe) begin
    search_column <= search_pixels;
    compensate_column <= compensate_pixels;
  end

  // Write port registers
  // The arriving words come from the reference input at the south edge and
  // go to every macro of the wall, so they are registered on the way, once
  // for each pair of macros that shares a pin channel. A line counts as
  // complete a cycle before its last word is written, and no stream reads it
  // until the admission register and a restart have followed.
  (* keep *) logic        write_valid_q [4];
  (* keep *) logic [2:0]  write_slot_q [4];
  (* keep *) logic [10:0] write_address_q [4];
  (* keep *) logic [29:0] write_data_q [4];

  for (genvar pair = 0; pair < 4; pair++) begin : g_write
    always_ff @(posedge clock) begin
      if (reset) begin
        write_valid_q[pair] <= 1'b0;
      end else begin
        write_valid_q[pair] <= write_valid;
      end
      write_slot_q[pair] <= write_slot;
      write_address_q[pair] <= write_address;
      write_data_q[pair] <= write_data;
    end
  end

  // Line RAMs
  // A line is written only into a free slot, which no read stream uses, so
  // the writes need no phase and run on every clock.
  logic [7:0] write_hit;
  logic [7:0] search_hit;
  logic [7:0] compensate_hit;

  for (genvar i = 0; i < 8; i++) begin : g_line
    logic        enable;
    logic [10:0] ram_address;

    assign write_hit[i] = write_valid_q[i/2] & (write_slot_q[i/2] == 3'(i));
    assign search_hit[i] = search_request & search_reads & search_uses[i];
    assign compensate_hit[i] = compensate_request & compensate_reads & compensate_uses[i];
    assign enable = write_hit[i] | search_hit[i] | compensate_hit[i];

    // Address by writer and phase
    // The readers own one phase each, so the late read request only drives
    // the enable.
    always_comb begin
      if (write_hit[i]) begin
        ram_address = write_address_q[i/2];
      end else if (phase == 2'd1) begin
        ram_address = search_address;
      end else begin
        ram_address = compensate_address;
      end
    end

    tms_ram_line u_ram (
      .clock      (clock),
      .enable     (enable),
      .write      (write_hit[i]),
      .address    (ram_address),
      .write_data (write_data_q[i/2]),
      .read_data  (macro_data[i])
    );
  end

  // Checks
  // The macros that each line uses, also in the cycle after its restart,
  // when the enables read all eight
  logic [7:0] search_uses_line;
  logic [7:0] compensate_uses_line;

  assign search_uses_line = search_decode ? search_uses_next : search_uses;
  assign compensate_uses_line = compensate_decode ? compensate_uses_next : compensate_uses;

  always_ff @(posedge clock) begin
    if (!reset) begin
      for (int i = 0; i < 8; i++) begin
        // one request per macro and cycle, counting the macros that the
        // lines use
        assert ({1'b0, write_hit[i]} + {1'b0, search_request & search_reads & search_uses_line[i]}
                + {1'b0, compensate_request & compensate_reads & compensate_uses_line[i]} <= 2'd1);
        // the slot being filled is never one that a stream still reads
        assert (!(write_hit[i] && search_reads && !search_finished && search_uses_line[i]));
        assert (!(write_hit[i] && compensate_reads && !compensate_finished && compensate_uses_line[i]));
      end
      // a pop finds the selects of its line decoded
      assert (!(advance && search_pop && !search_restart && search_decode));
      assert (!(advance && compensate_pop && !compensate_restart && compensate_decode));
    end
  end

endmodule
