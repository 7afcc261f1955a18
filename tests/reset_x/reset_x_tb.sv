// ============================================================================
// reset_x_tb.sv : control outputs known after reset, four-state
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

    localparam int RESET_CYCLES = 16;
    localparam int IDLE_CYCLES  = 200;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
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
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    tms dut (
        `include "ports.svh"
    );

    // Core clock, 1.176 ns
    always #0.588 clk = ~clk;

    wire [4:0] control = {s_axis_luma_tready, s_axis_ref_tready,
                          m_axis_luma_tvalid, m_axis_luma_tuser, m_axis_luma_tlast};
    int errors = 0;

    string names [5] = '{"m_axis_luma_tlast", "m_axis_luma_tuser", "m_axis_luma_tvalid",
                         "s_axis_ref_tready", "s_axis_luma_tready"};

    task automatic check(input string phase, input int cycle, input logic [4:0] watched);
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            if (watched[bit_index] && $isunknown(control[bit_index])) begin
                errors++;
                if (errors <= 10)
                    $display("reset_x: %s cycle %0d: %s is %b", phase, cycle, names[bit_index],
                             control[bit_index]);
            end
        end
    endtask

    // Every register starts unknown. tready and tvalid must be low from the third
    // edge of reset on; every control output must be known once reset has ended.
    initial begin
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(posedge clk);
            #0.1;
            if (cycle >= 2)
                check("reset", cycle, 5'b11100);
        end
        @(negedge clk);
        rst_n = 1'b1;
        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            @(posedge clk);
            #0.1;
            check("idle", cycle, 5'b11111);
        end
        if (errors == 0)
            $display("RESET_X PASS: no control output unknown after reset");
        else
            $display("RESET_X FAIL: %0d unknown control outputs", errors);
        $finish;
    end

endmodule
