// ============================================================================
// tms_luma_out.sv : output FIFO and two-entry output skid buffer
// ============================================================================

module tms_luma_out (
  input  logic       clock,
  input  logic       port_reset,
  input  logic       reset,
  input  logic       advance,

  input  logic       pixel_valid,
  input  logic [9:0] pixel,
  input  logic       pixel_start,
  input  logic       pixel_last,
  output logic       room,

  output logic [9:0] m_axis_luma_tdata,
  output logic       m_axis_luma_tvalid,
  input  logic       m_axis_luma_tready,
  output logic       m_axis_luma_tuser,
  output logic       m_axis_luma_tlast
);

  localparam int DEPTH = 4;

  // FIFO
  logic [11:0] entry [DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic        push;
  logic        pop;

  assign push = advance & pixel_valid;

  // Room for one more pixel in the next cycle, counting this cycle's push
  // and no pop, because the pop depends on the downstream ready.
  assign room = ({1'b0, count} + {3'd0, push}) < 4'(DEPTH);

  always_ff @(posedge clock) begin
    if (push) begin
      entry[write_pointer] <= {pixel_start, pixel_last, pixel};
    end
  end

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
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // Skid buffer
  // The FIFO moves a pixel on only while the skid holds fewer than two, a
  // decision made from registers. The downstream ready selects directly which
  // entry fills the output register.
  logic [11:0] head;
  logic [11:0] output_beat;
  logic [11:0] spare_beat;
  logic        spare_valid;

  assign head = entry[read_pointer];
  assign pop = (count != 3'd0) & ~(m_axis_luma_tvalid & spare_valid);

  always_ff @(posedge clock) begin
    if (port_reset) begin
      m_axis_luma_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (m_axis_luma_tready | ~m_axis_luma_tvalid) begin
      m_axis_luma_tvalid <= spare_valid | pop;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid | pop;
    end
  end

  always_ff @(posedge clock) begin
    if (port_reset) begin
      output_beat <= 12'd0;
    end else if ((m_axis_luma_tready | ~m_axis_luma_tvalid) & (spare_valid | pop)) begin
      output_beat <= spare_valid ? spare_beat : head;
    end
  end

  always_ff @(posedge clock) begin
    if (pop & ~spare_valid & m_axis_luma_tvalid & ~m_axis_luma_tready) begin
      spare_beat <= head;
    end
  end

  assign m_axis_luma_tdata = output_beat[9:0];
  assign m_axis_luma_tlast = output_beat[10];
  assign m_axis_luma_tuser = output_beat[11];

endmodule
