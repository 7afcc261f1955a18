// ============================================================================
// scan_shift_tb.sv : patterns shifted through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam int CYCLES = MAX_LENGTH + 256;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [9:0]  s_axis_luma_tdata = '0;
    logic        s_axis_luma_tvalid = 1'b0;
    wire         s_axis_luma_tready;
    logic [1:0]  s_axis_luma_tuser = '0;
    logic        s_axis_luma_tlast = 1'b0;
    logic [29:0] s_axis_ref_tdata = '0;
    logic        s_axis_ref_tvalid = 1'b0;
    wire         s_axis_ref_tready;
    logic        s_axis_ref_tuser = 1'b0;
    logic        s_axis_ref_tlast = 1'b0;
    wire  [9:0]  m_axis_luma_tdata;
    wire         m_axis_luma_tvalid;
    logic        m_axis_luma_tready = 1'b1;
    wire         m_axis_luma_tuser;
    wire         m_axis_luma_tlast;
    logic        scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    tms dut (
        `include "ports.svh"
    );

    // Shift clock, 100 MHz
    always #5 clk = ~clk;

    // Every flop inverts, so a bit leaves chain c after chain_length(c) edges,
    // inverted when that length is odd.
    logic [15:0] sent [CYCLES];
    int errors = 0;
    int checked = 0;

    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            // walking ones and zeros first, then random words
            if (cycle < 32)
                sent[cycle] = (cycle % 2) ? ~(16'h1 << (cycle / 2)) : (16'h1 << (cycle / 2));
            else
                sent[cycle] = $urandom;
            scan_in = sent[cycle];
            @(posedge clk);
            #1;
            for (int chain = 0; chain < 16; chain++) begin
                int length;
                logic expected;
                length = chain_length(chain);
                if (cycle >= length - 1) begin
                    expected = sent[cycle - length + 1][chain] ^ length[0];
                    checked++;
                    if (scan_out[chain] !== expected) begin
                        errors++;
                        if (errors <= 10)
                            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                    end
                end
            end
        end
        if (errors == 0 && checked > 0)
            $display("SCAN PASS: %0d bits checked on 16 chains of up to %0d flops", checked, MAX_LENGTH);
        else
            $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
        $finish;
    end

endmodule
