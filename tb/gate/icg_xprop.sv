// ---------------------------------------------------------------------------
// icg_xprop.sv : clock gate model that reports unknown enables
// ---------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latched;
    bit   reported = 1'b0;

    // Enable latch, transparent while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

    // An unknown enable gives the gated flops an X clock edge, which Icarus
    // takes as a rising edge, so those flops could look reset when silicon
    // would not clock them. Each gate is counted once in the bench.
    always @(posedge CLK) begin
        if (xprop_tb.watch_gates && $isunknown(enable_latched) && !reported) begin
            reported = 1'b1;
            xprop_tb.unknown_gates = xprop_tb.unknown_gates + 1;
            if (xprop_tb.unknown_gates == 1) begin
                $display("first clock gate with an unknown enable: %m");
            end
        end
    end

endmodule
