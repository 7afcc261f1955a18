// ============================================================================
// tms_vector_store.sv : block vectors of one block row and their queue
// ============================================================================

module tms_vector_store (
  input  logic        clock,
  input  logic        reset,
  input  logic        advance,

  input  logic        vector_valid,
  input  logic [8:0]  vector_block,
  input  logic [21:0] vector,

  input  logic        restart,
  input  logic        from_search,
  input  logic [8:0]  last_block,
  input  logic        pop,
  output logic [21:0] block_vector
);

  // Queue of vectors for the output line, three entries
  logic [21:0] queue [3];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [1:0]  queue_count;
  logic [1:0]  owned;
  logic        use_search;
  logic [8:0]  read_block;
  logic [8:0]  line_last_block;
  logic        reads_done;
  logic        landing_1;
  logic        landing_2;
  logic        landing_bank_1;
  logic        landing_bank_2;
  logic [21:0] bank_data [2];

  logic pop_now;
  logic push_search;
  logic read_request;
  logic push;
  logic [21:0] push_data;

  assign pop_now = advance & pop & ~restart;
  assign push_search = advance & vector_valid & use_search & ~restart;
  assign read_request = advance & ~use_search & ~restart & ~reads_done & ~vector_valid & (owned != 2'd3);
  assign push = push_search | landing_2;
  assign push_data = landing_2 ? bank_data[landing_bank_2] : vector;

  always_ff @(posedge clock) begin
    if (reset | (advance & restart)) begin
      landing_1 <= 1'b0;
      landing_2 <= 1'b0;
    end else begin
      landing_1 <= read_request;
      landing_2 <= landing_1;
    end
  end

  always_ff @(posedge clock) begin
    landing_bank_1 <= read_block[8];
    landing_bank_2 <= landing_bank_1;
  end

  always_ff @(posedge clock) begin
    if (reset | (advance & restart)) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 2'd0;
      owned <= 2'd0;
      read_block <= 9'd0;
      reads_done <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (pop_now) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop_now};
      owned <= owned + {1'b0, read_request} - {1'b0, pop_now & ~use_search};
      if (read_request) begin
        read_block <= read_block + 9'd1;
        reads_done <= read_block == line_last_block;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (advance & restart) begin
      use_search <= from_search;
      line_last_block <= last_block;
    end
  end

  always_ff @(posedge clock) begin
    if (push) begin
      queue[queue_write] <= push_data;
    end
  end

  always_ff @(posedge clock) begin
    if (pop_now) begin
      block_vector <= queue[queue_read];
    end
  end

  // Vector RAMs, block bx in bank bx/256 at address bx%256
  // Writes come from the search line and reads serve the other lines, so
  // the two never meet. A write still takes the cycle if they did.
  for (genvar i = 0; i < 2; i++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = advance & vector_valid & (vector_block[8] == 1'(i));
    assign read_hit = read_request & (read_block[8] == 1'(i));

    tms_ram_vector u_ram (
      .clock      (clock),
      .enable     (write_hit | read_hit),
      .write      (write_hit),
      .address    (write_hit ? vector_block[7:0] : read_block[7:0]),
      .write_data (vector),
      .read_data  (bank_data[i])
    );
  end

  // Checks
  always_ff @(posedge clock) begin
    if (!reset) begin
      // the block vector is in the queue when the compensation needs it
      assert (!(pop_now && (queue_count == 2'd0)));
      assert (!(push && !pop_now && (queue_count == 2'd3)));
    end
  end

endmodule
