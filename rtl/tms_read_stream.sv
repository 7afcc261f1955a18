// ============================================================================
// tms_read_stream.sv : primed pixel stream read from line RAM words
// ============================================================================

module tms_read_stream #(
  parameter int ROWS = 3
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 advance,
  input  logic                 restart,
  input  logic [11:0]          last_pixel,
  input  logic                 phase_hit,
  output logic                 read_request,
  output logic [10:0]          read_address,
  input  logic [ROWS*30-1:0]   word_data,
  input  logic                 pop,
  output logic                 ready,
  output logic                 primed,
  output logic                 finished,
  output logic [ROWS*10-1:0]   pixel
);

  // Word buffer, three words per row
  logic [ROWS*30-1:0] buffer [3];

  logic [10:0] issue_word;
  logic [11:0] issue_pixel;
  logic [11:0] line_last_pixel;
  logic [11:0] pop_index;
  logic [1:0]  pop_offset;
  logic [1:0]  pop_slot;
  logic [1:0]  land_slot;
  logic [1:0]  words_owned;
  logic [1:0]  words_landed;
  logic        issued_all;
  logic        landing_1;
  logic        landing_2;
  logic        landing_3;
  logic        at_end;

  // Pop and word release
  logic pop_now;
  logic word_done;

  assign pop_now = advance & pop & ~restart;
  assign word_done = pop_now & ~at_end & (pop_offset == 2'd2);

  // Read issue
  // A word is read in the stream's phase while fewer than three words are
  // held or in flight, counting the word that this cycle's pop releases.
  // The pop enters last, so the test of the count runs from flops.
  assign read_request = advance & phase_hit & ~restart & ~issued_all & ((words_owned != 2'd3) | word_done);
  assign read_address = issue_word;

  // Read of the previous cycle
  logic request_q;

  always_ff @(posedge clock) begin
    if (reset | (advance & restart)) begin
      request_q <= 1'b0;
    end else begin
      request_q <= read_request;
    end
  end

  // Landing three cycles after the read: input register, macro, capture
  always_ff @(posedge clock) begin
    if (reset | (advance & restart)) begin
      landing_1 <= 1'b0;
      landing_2 <= 1'b0;
      landing_3 <= 1'b0;
    end else begin
      landing_1 <= read_request;
      landing_2 <= landing_1;
      landing_3 <= landing_2;
    end
  end

  always_ff @(posedge clock) begin
    if (landing_3) begin
      buffer[land_slot] <= word_data;
    end
  end

  // Counters
  logic       issued_next;
  logic [1:0] next_slot_land;
  logic [1:0] next_slot_pop;

  assign issued_next = {1'b0, issue_pixel} + 13'd3 > {1'b0, line_last_pixel};
  assign next_slot_land = (land_slot == 2'd2) ? 2'd0 : land_slot + 2'd1;
  assign next_slot_pop = (pop_slot == 2'd2) ? 2'd0 : pop_slot + 2'd1;

  always_ff @(posedge clock) begin
    if (reset | (advance & restart)) begin
      issue_word <= 11'd0;
      issue_pixel <= 12'd0;
      issued_all <= reset;
      at_end <= ~reset & (last_pixel == 12'd0);
      pop_index <= 12'd0;
      pop_offset <= 2'd0;
      pop_slot <= 2'd0;
      land_slot <= 2'd0;
      words_owned <= 2'd0;
      words_landed <= 2'd0;
    end else begin
      // Address counters step a cycle after their read, which is early
      // enough, because reads of one stream are three advanced cycles apart.
      if (request_q) begin
        issue_word <= issue_word + 11'd1;
        issue_pixel <= issue_pixel + 12'd3;
      end

      if (read_request) begin
        issued_all <= issued_next;
      end

      if (landing_3) begin
        land_slot <= next_slot_land;
      end

      if (pop_now & ~at_end) begin
        at_end <= pop_index + 12'd1 == line_last_pixel;
        pop_index <= pop_index + 12'd1;
        pop_offset <= (pop_offset == 2'd2) ? 2'd0 : pop_offset + 2'd1;
      end

      if (word_done) begin
        pop_slot <= next_slot_pop;
      end

      words_owned <= words_owned + {1'b0, read_request} - {1'b0, word_done};
      words_landed <= words_landed + {1'b0, landing_3} - {1'b0, word_done};
    end
  end

  always_ff @(posedge clock) begin
    if (advance & restart) begin
      line_last_pixel <= last_pixel;
    end
  end

  // Readiness
  function automatic logic primed_state(input logic [1:0] landed, input logic [1:0] offset,
                                        input logic [1:0] owned, input logic issued);
    logic [3:0] pixels;
    pixels = {landed, 1'b0} + {2'd0, landed} - {2'd0, offset};
    return (pixels >= 4'd6) | ((pixels >= 4'd3) & (owned != landed)) | (issued & (owned == landed) & (landed != 2'd0));
  endfunction

  assign ready = words_landed != 2'd0;
  assign finished = issued_all;

  // Primed, registered
  // The state after this cycle is formed from flops for a pop and for none,
  // and the pop selects one, so the flag is exact and the admission of a
  // line does not wait behind the word counters.
  logic       release_pop;
  logic       request_hold;
  logic       request_pop;
  logic [1:0] offset_pop;
  logic       primed_hold;
  logic       primed_pop;

  assign release_pop = ~at_end & (pop_offset == 2'd2);
  assign request_hold = advance & phase_hit & ~restart & ~issued_all & (words_owned != 2'd3);
  assign request_pop = advance & phase_hit & ~restart & ~issued_all & ((words_owned != 2'd3) | release_pop);
  assign offset_pop = at_end ? pop_offset : (pop_offset == 2'd2) ? 2'd0 : pop_offset + 2'd1;

  assign primed_hold = primed_state(words_landed + {1'b0, landing_3}, pop_offset,
                                    words_owned + {1'b0, request_hold},
                                    request_hold ? issued_next : issued_all);
  assign primed_pop = primed_state(words_landed + {1'b0, landing_3} - {1'b0, release_pop}, offset_pop,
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
    end
    if (!reset && reset_seen) begin
      // the registered flag follows the counters
      assert (primed == primed_state(words_landed, pop_offset, words_owned, issued_all));
    end
  end

  // Pixel select
  logic [ROWS*30-1:0] current_word;

  assign current_word = buffer[pop_slot];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      pixel[row*10 +: 10] = current_word[row*30 + pop_offset*10 +: 10];
    end
  end

endmodule
