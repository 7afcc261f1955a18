// ============================================================================
// tms_luma_in.sv : luma input register and beat FIFO
// ============================================================================

module tms_luma_in (
  input  logic       clock,
  input  logic       port_reset,
  input  logic       reset,

  input  logic [9:0] s_axis_luma_tdata,
  input  logic       s_axis_luma_tvalid,
  output logic       s_axis_luma_tready,
  input  logic [1:0] s_axis_luma_tuser,
  input  logic       s_axis_luma_tlast,

  output logic       head_pixel,
  output logic       head_start,
  output logic [9:0] head_data,
  input  logic       pixel_pop,
  output logic       next_head_pixel,

  output logic       config_valid,
  output logic       config_last,
  output logic [9:0] config_data
);

  // Beat layout: data, start of frame, configuration, last
  localparam int BEAT = 13;

  // Input register
  logic            input_valid;
  logic [BEAT-1:0] input_beat;

  // Beat FIFO
  logic [BEAT-1:0] entry [4];
  logic [1:0]      read_pointer;
  logic [1:0]      write_pointer;
  logic [2:0]      count;

  logic [BEAT-1:0] head_beat;
  logic [BEAT-1:0] second_beat;
  logic            pop;
  logic            push;

  assign head_beat = entry[read_pointer];
  assign second_beat = entry[read_pointer + 2'd1];

  // Head flags, registered
  // They are set one cycle ahead from the beat that becomes the head, so the
  // pop decision starts from flops rather than from the entry select.
  logic head_config;
  logic head_start_flag;

  assign head_start = head_start_flag;
  assign head_data = head_beat[9:0];

  assign config_valid = head_config;
  assign config_last = head_beat[12];
  assign config_data = head_beat[9:0];

  assign pop = head_config | (head_pixel & pixel_pop);
  assign push = input_valid & ((count != 3'd4) | pop);

  // Head after this cycle
  logic            next_valid;
  logic [BEAT-1:0] next_beat;

  always_comb begin
    if (pop & (count >= 3'd2)) begin
      next_valid = 1'b1;
      next_beat = second_beat;
    end else if (~pop & (count != 3'd0)) begin
      next_valid = 1'b1;
      next_beat = head_beat;
    end else begin
      next_valid = input_valid;
      next_beat = input_beat;
    end
  end

  assign next_head_pixel = next_valid & ~next_beat[11];

  always_ff @(posedge clock) begin
    if (port_reset) begin
      head_pixel <= 1'b0;
      head_config <= 1'b0;
    end else begin
      head_pixel <= next_head_pixel;
      head_config <= next_valid & next_beat[11];
    end
  end

  always_ff @(posedge clock) begin
    head_start_flag <= next_beat[10];
  end

  // Ready, counted as if the beat offered now is taken
  // Both outcomes of the pop are formed from flops and the pop selects one.
  logic [3:0] held_before;
  logic       ready_hold;
  logic       ready_pop;

  assign held_before = {1'b0, count} + {3'd0, input_valid} + {3'd0, s_axis_luma_tready};
  assign ready_hold = held_before < 4'd5;
  assign ready_pop = held_before < 4'd6;

  always_ff @(posedge clock) begin
    if (port_reset) begin
      s_axis_luma_tready <= 1'b0;
    end else begin
      s_axis_luma_tready <= pop ? ready_pop : ready_hold;
    end
  end

  // Input register
  always_ff @(posedge clock) begin
    if (port_reset) begin
      input_valid <= 1'b0;
    end else if (s_axis_luma_tready & s_axis_luma_tvalid) begin
      input_valid <= 1'b1;
    end else if (push) begin
      input_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (s_axis_luma_tready & s_axis_luma_tvalid) begin
      input_beat <= {s_axis_luma_tlast, s_axis_luma_tuser[1], s_axis_luma_tuser[0], s_axis_luma_tdata};
    end
  end

  // FIFO
  logic [2:0] count_hold;
  logic [2:0] count_pop;

  assign count_hold = count + {2'd0, input_valid & (count != 3'd4)};
  assign count_pop = count + {2'd0, input_valid} - 3'd1;

  always_ff @(posedge clock) begin
    if (port_reset) begin
      count <= 3'd0;
    end else begin
      count <= pop ? count_pop : count_hold;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (push) begin
      entry[write_pointer] <= input_beat;
    end
  end

endmodule
