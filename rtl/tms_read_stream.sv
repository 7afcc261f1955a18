// ============================================================================
// tms_read_stream.sv : primed pixel stream read from line RAM words
// ============================================================================

module tms_read_stream #(
  parameter int ROWS           = 3,
  parameter int SLOTS          = 4,
  parameter bit SLOT_REGISTERS = 1'b0
) (
  input  logic                 clock,
  input  logic                 clock_pipe,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 advance,
  input  logic                 restart,
  input  logic [11:0]          last_pixel,
  input  logic                 phase_hit,
  output logic                 read_request,
  output logic [10:0]          read_address,
  input  logic [SLOTS*30-1:0]  slot_data,
  input  logic [ROWS*SLOTS-1:0] row_select,
  input  logic                 pop,
  output logic                 ready,
  output logic                 primed,
  output logic                 finished,
  output logic [ROWS*10-1:0]   pixel
);

  // Word buffer, two words per macro
  // A read lands in the cycle after it, so a word is usable two cycles after
  // its read. Two words then cover the wait of up to two cycles for the
  // stream's phase, and a third would only hold more of the line. The words
  // are kept by macro and not by row, so each register takes its macro's
  // output directly beside the pin channel, and the row select follows.
  logic [1:0][SLOTS-1:0][29:0] buffer;

  logic [10:0] issue_word;
  logic [11:0] issue_pixel;
  logic [11:0] line_last_pixel;
  logic [11:0] pop_index;
  logic [1:0]  pop_offset;
  logic        pop_slot;
  logic        land_slot;
  logic [1:0]  words_owned;
  logic [1:0]  words_landed;
  logic        issued_all;
  logic        landing;
  logic        at_end;

  // Pop and word release
  logic pop_now;
  logic word_done;

  assign pop_now = advance & pop & ~restart;
  assign word_done = pop_now & ~at_end & (pop_offset == 2'd2);

  // Read issue
  // A word is read in the stream's phase while fewer than two words are
  // held or in flight, counting the word that this cycle's pop releases.
  // The pop enters last, so the test of the count runs from flops. The
  // restart is left out, because it arrives late from the sequencer and the
  // request drives the macro enables. A line restarts only once its reads
  // are all issued, and a read in a restart cycle would be dropped anyway,
  // since the restart clears its landing.
  assign read_request = advance & phase_hit & ~issued_all & ((words_owned != 2'd2) | (pop & ~at_end & (pop_offset == 2'd2)));
  assign read_address = issue_word;

  // Landing in the cycle after the read
  always_ff @(posedge clock) begin
    if (reset | (advance & restart)) begin
      landing <= 1'b0;
    end else begin
      landing <= read_request;
    end
  end

  // One clock gate for each word, which opens for its landing and, as every
  // gate does, through reset. Macros that no row uses land a word too, which
  // no row select passes on.
  for (genvar word = 0; word < 2; word++) begin : g_word
    logic word_clock;

    tms_clock_gate u_gate (
      .clock       (clock),
      .enable      ((landing & (land_slot == 1'(word))) | reset),
      .test_enable (test_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        buffer[word][slot] <= slot_data[slot*30 +: 30];
      end
    end
  end

  // Counters
  logic issued_next;

  assign issued_next = {1'b0, issue_pixel} + 13'd3 > {1'b0, line_last_pixel};

  always_ff @(posedge clock) begin
    if (reset | (advance & restart)) begin
      issue_word <= 11'd0;
      issue_pixel <= 12'd0;
      issued_all <= reset;
      at_end <= ~reset & (last_pixel == 12'd0);
      pop_index <= 12'd0;
      pop_offset <= 2'd0;
      pop_slot <= 1'b0;
      land_slot <= 1'b0;
      words_owned <= 2'd0;
      words_landed <= 2'd0;
    end else begin
      // Address counters step a cycle after their read, which is early
      // enough, because reads of one stream are three advanced cycles apart.
      if (landing) begin
        issue_word <= issue_word + 11'd1;
        issue_pixel <= issue_pixel + 12'd3;
        land_slot <= ~land_slot;
      end

      if (read_request) begin
        issued_all <= issued_next;
      end

      if (pop_now & ~at_end) begin
        at_end <= pop_index + 12'd1 == line_last_pixel;
        pop_index <= pop_index + 12'd1;
        pop_offset <= (pop_offset == 2'd2) ? 2'd0 : pop_offset + 2'd1;
      end

      if (word_done) begin
        pop_slot <= ~pop_slot;
      end

      words_owned <= words_owned + {1'b0, read_request} - {1'b0, word_done};
      words_landed <= words_landed + {1'b0, landing} - {1'b0, word_done};
    end
  end

  always_ff @(posedge clock) begin
    if (advance & restart) begin
      line_last_pixel <= last_pixel;
    end
  end

  // Word and pixel to pop, one-hot
  // The pixel select is the first logic behind the word registers on a path
  // that crosses to the column registers, so its selects come straight from
  // flops, one copy for each macro's registers.
  logic [1:0] offset_next;
  logic       slot_next;
  logic [5:0] pick_next;

  always_comb begin
    offset_next = pop_offset;
    slot_next = pop_slot;
    if (reset | (advance & restart)) begin
      offset_next = 2'd0;
      slot_next = 1'b0;
    end else begin
      if (pop_now & ~at_end) begin
        offset_next = (pop_offset == 2'd2) ? 2'd0 : pop_offset + 2'd1;
      end
      if (word_done) begin
        slot_next = ~pop_slot;
      end
    end
    pick_next = 6'(1) << (3 * slot_next + offset_next);
  end

  (* keep *) logic [SLOTS-1:0][5:0] pick;

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick[slot] <= pick_next;
    end
  end

  // Readiness
  // Primed means one pixel a cycle can be popped from now on: two words
  // landed, one landed with the next in flight, or the rest of the line held.
  function automatic logic primed_state(input logic [1:0] landed, input logic [1:0] owned,
                                        input logic issued);
    return (landed == 2'd2) | ((landed == 2'd1) & (owned != landed)) | (issued & (owned == landed) & (landed != 2'd0));
  endfunction

  assign ready = words_landed != 2'd0;
  assign finished = issued_all;

  // Primed, registered
  // The state after this cycle is formed from flops for a pop and for none,
  // and the pop selects one, so the flag is exact and the admission of a
  // line does not wait behind the word counters.
  logic release_pop;
  logic request_hold;
  logic request_pop;
  logic primed_hold;
  logic primed_pop;

  assign release_pop = ~at_end & (pop_offset == 2'd2);
  assign request_hold = advance & phase_hit & ~restart & ~issued_all & (words_owned != 2'd2);
  assign request_pop = advance & phase_hit & ~restart & ~issued_all & ((words_owned != 2'd2) | release_pop);

  assign primed_hold = primed_state(words_landed + {1'b0, landing},
                                    words_owned + {1'b0, request_hold},
                                    request_hold ? issued_next : issued_all);
  assign primed_pop = primed_state(words_landed + {1'b0, landing} - {1'b0, release_pop},
                                   words_owned + {1'b0, request_pop} - {1'b0, release_pop},
                                   request_pop ? issued_next : issued_all);

  always_ff @(posedge clock) begin
    if (reset | (advance & restart)) begin
      primed <= 1'b0;
    end else begin
      primed <= pop_now ? primed_pop : primed_hold;
    end
  end

  // Checks
  // The registered flag is compared with the counters once the first reset
  // has set them.
  logic reset_seen = 1'b0;

  always @(posedge clock) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      // every pop finds its word landed
      assert (!(pop_now && !ready));
      // no read is issued in a restart cycle
      assert (!(advance && restart && read_request));
    end
    if (!reset && reset_seen) begin
      // the registered flag follows the counters
      assert (primed == primed_state(words_landed, words_owned, issued_all));
      // never more than two words held or in flight
      assert (words_owned <= 2'd2);
      // the one-hot selects follow the word and pixel counters
      assert (pick[0] == 6'(1) << (3 * pop_slot + pop_offset));
    end
  end

  // Pixel select, then the row's macro
  // With SLOT_REGISTERS the selected pixel of every macro is registered on
  // the pipeline clock beside the macro's words, together with a copy of the
  // row select, and the row's macro is chosen behind those registers. The
  // output then carries what a column register behind the row select would
  // hold, and the path from the words stays at the pin channel.
  logic [SLOTS-1:0][9:0]  slot_pixel;
  logic [SLOTS-1:0][9:0]  row_pixel;
  logic [ROWS*SLOTS-1:0]  row_mask;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_pixel[slot] = '0;
      for (int word = 0; word < 2; word++) begin
        for (int offset = 0; offset < 3; offset++) begin
          slot_pixel[slot] = slot_pixel[slot] | (buffer[word][slot][offset*10 +: 10] & {10{pick[slot][3*word + offset]}});
        end
      end
    end
  end

  if (SLOT_REGISTERS) begin : g_slot_registers
    logic [SLOTS-1:0][9:0] slot_q;
    logic [ROWS*SLOTS-1:0] row_q;

    always_ff @(posedge clock_pipe) begin
      slot_q <= slot_pixel;
      row_q <= row_select;
    end

    assign row_pixel = slot_q;
    assign row_mask = row_q;
  end else begin : g_slot_direct
    assign row_pixel = slot_pixel;
    assign row_mask = row_select;
  end

  always_comb begin
    pixel = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        pixel[row*10 +: 10] = pixel[row*10 +: 10] | (row_pixel[slot] & {10{row_mask[row*SLOTS + slot]}});
      end
    end
  end

endmodule
