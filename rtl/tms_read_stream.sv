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

  // Pop and word release
  logic pop_now;
  logic at_end;
  logic word_done;

  assign pop_now = advance & pop & ~restart;
  assign at_end = pop_index == line_last_pixel;
  assign word_done = pop_now & ~at_end & (pop_offset == 2'd2);

  // Read issue
  // A word is read in the stream's phase while fewer than three words are
  // held or in flight, counting the word that this cycle's pop releases.
  logic [1:0] owned_after_pop;

  assign owned_after_pop = words_owned - {1'b0, word_done};
  assign read_request = advance & phase_hit & ~restart & ~issued_all & (owned_after_pop != 2'd3);
  assign read_address = issue_word;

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
  logic [1:0] next_slot_land;
  logic [1:0] next_slot_pop;

  assign next_slot_land = (land_slot == 2'd2) ? 2'd0 : land_slot + 2'd1;
  assign next_slot_pop = (pop_slot == 2'd2) ? 2'd0 : pop_slot + 2'd1;

  always_ff @(posedge clock) begin
    if (reset | (advance & restart)) begin
      issue_word <= 11'd0;
      issue_pixel <= 12'd0;
      issued_all <= reset;
      pop_index <= 12'd0;
      pop_offset <= 2'd0;
      pop_slot <= 2'd0;
      land_slot <= 2'd0;
      words_owned <= 2'd0;
      words_landed <= 2'd0;
    end else begin
      if (read_request) begin
        issue_word <= issue_word + 11'd1;
        issue_pixel <= issue_pixel + 12'd3;
        issued_all <= {1'b0, issue_pixel} + 13'd3 > {1'b0, line_last_pixel};
      end

      if (landing_3) begin
        land_slot <= next_slot_land;
      end

      if (pop_now & ~at_end) begin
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
  logic [3:0] pixels_landed;
  logic       in_flight;

  assign pixels_landed = {words_landed, 1'b0} + {2'd0, words_landed} - {2'd0, pop_offset};
  assign in_flight = words_owned != words_landed;
  assign ready = words_landed != 2'd0;
  assign primed = (pixels_landed >= 4'd6) | ((pixels_landed >= 4'd3) & in_flight) | (issued_all & ~in_flight & ready);

  assign finished = issued_all;

  // Checks
  always_ff @(posedge clock) begin
    if (!reset) begin
      // every pop finds its word landed
      assert (!(pop_now && !ready));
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
