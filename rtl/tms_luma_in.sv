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

  logic            head_valid;
  logic [BEAT-1:0] head_beat;
  logic [BEAT-1:0] second_beat;
  logic            pop;
  logic            push;

  assign head_valid = count != 3'd0;
  assign head_beat = entry[read_pointer];
  assign second_beat = entry[read_pointer + 2'd1];

  assign head_pixel = head_valid & ~head_beat[11];
  assign head_start = head_beat[10];
  assign head_data = head_beat[9:0];

  assign config_valid = head_valid & head_beat[11];
  assign config_last = head_beat[12];
  assign config_data = head_beat[9:0];

  assign pop = config_valid | (head_pixel & pixel_pop);
  assign push = input_valid & ((count != 3'd4) | pop);

  // Head after this cycle
  always_comb begin
    if (pop) begin
      if (count >= 3'd2) begin
        next_head_pixel = ~second_beat[11];
      end else begin
        next_head_pixel = input_valid & ~input_beat[11];
      end
    end else if (head_valid) begin
      next_head_pixel = head_pixel;
    end else begin
      next_head_pixel = input_valid & ~input_beat[11];
    end
  end

  // Ready, counted as if the beat offered now is taken
  logic [3:0] held_after;

  assign held_after = {1'b0, count} + {3'd0, input_valid} + {3'd0, s_axis_luma_tready} - {3'd0, pop};

  always_ff @(posedge clock) begin
    if (port_reset) begin
      s_axis_luma_tready <= 1'b0;
    end else begin
      s_axis_luma_tready <= held_after < 4'd5;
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
  always_ff @(posedge clock) begin
    if (port_reset) begin
      count <= 3'd0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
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
