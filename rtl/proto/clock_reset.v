// Icarus gives a file without a timescale 1 s units, which would round the
// clock model's delays to zero. Verilator is given its timescale by the flow.
`ifdef __ICARUS__
`timescale 1ns / 1ps
`endif

module clock_reset (
    input  wire       clk25,
    input  wire       button_n,
    input  wire [3:0] rx_clk,
    input  wire       host_clk,
    input  wire [7:0] soft_reset,

    output wire       tx_clk,
    output wire       core_clk,
    output wire       sdram_clk,
    output wire       sdram_clk_shift,
    output wire [1:0] pll_locked,

    output wire [3:0] rx_rst_n,
    output wire       tx_rst_n,
    output wire       core_rst_n,
    output wire       sdram_rst_n,
    output wire       host_rst_n
);
    wire lock_a;
    wire lock_b;

`ifdef SYNTHESIS
    // VCO 500 MHz, feedback from CLKOP
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "50" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(10),
        .CLKOS_CPHASE(9),
        .CLKOS_FPHASE(0)
    ) pll_a (
        .CLKI(clk25), .CLKFB(tx_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_clk), .CLKOS(core_clk), .CLKOS2(), .CLKOS3(), .LOCK(lock_a), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // CLKOS trails CLKOP by two VCO periods (4.0 ns, 180 degrees), the
    // middle of the SDRAM command and read windows
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(5),
        .CLKOS_FPHASE(0)
    ) pll_b (
        .CLKI(clk25), .CLKFB(sdram_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(sdram_clk), .CLKOS(sdram_clk_shift), .CLKOS2(), .CLKOS3(), .LOCK(lock_b), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );
`else
    // Each output runs a burst of cycles from every clk25 rising edge, timed
    // from the last measured clk25 period, so the outputs keep the phase and
    // drift of the board clock. The outputs run before lock, as a PLL's do
    // while it settles, and lock comes after 16 clk25 cycles.
    //
    // One process measures clk25 and places every output edge on a grid of
    // twentieths of its period, in a fixed order. Verilator 5.046 can lose a
    // clock edge for the whole design when a process that waits on that clock
    // suspends again in the step that moved it, so nothing here waits on an
    // output, and nothing reads the period on the clk25 edge that updates it.
    /* verilator lint_off BLKSEQ */
    /* verilator lint_off PROCASSINIT */
    /* verilator lint_off ZERODLY */
    reg  tx_model = 1'b0;
    reg  core_model = 1'b0;
    reg  sdram_model = 1'b0;
    reg  shift_model = 1'b0;
    reg  locked_model = 1'b0;
    real last_edge = 0.0;
    real period = 40.0;
    integer edges = 0;
    integer step;

    always @(posedge clk25) begin
        if (edges > 0)
            period = $realtime - last_edge;
        last_edge = $realtime;
        edges = edges + 1;
        // the reset synchronizers sample lock on the core and SDRAM edges
        // placed below, so it changes after them
        if (edges == 16)
            locked_model <= 1'b1;

        // 125 MHz in steps 0 and 1 of every 4, the shifted copy two steps
        // (4.0 ns, 180 degrees) later, 50 MHz in steps 0 to 4 of every 10
        if (edges > 2) begin
            for (step = 0; step < 20; step = step + 1) begin
                tx_model = step % 4 < 2;
                sdram_model = step % 4 < 2;
                shift_model = (step + 2) % 4 < 2;
                core_model = step % 10 < 5;
                if (step != 19) #(period / 20.0);
            end
        end
    end
    /* verilator lint_on ZERODLY */
    /* verilator lint_on PROCASSINIT */
    /* verilator lint_on BLKSEQ */

    assign tx_clk          = tx_model;
    assign core_clk        = core_model;
    assign sdram_clk       = sdram_model;
    assign sdram_clk_shift = shift_model;
    assign lock_a          = locked_model;
    assign lock_b          = locked_model;
`endif

    assign pll_locked = {lock_b, lock_a};

    // power-on hold of eight clk25 cycles, from the configuration value
    /* verilator lint_off PROCASSINIT */
    reg [3:0] power_count = 4'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk25)
        if (!power_count[3])
            power_count <= power_count + 1'b1;

    // Sources are combined before each synchronizer, so any of them
    // asserts that domain's reset at once and the release follows the
    // domain's own clock. The host domain has no software bit because it
    // carries the reset commands themselves.
    wire board_n = power_count[3] & button_n;

    wire core_rst_local_n;
    wire sdram_rst_local_n;

    reset_sync core_reset  (.clk(core_clk),  .arst_n(board_n & lock_a & ~soft_reset[0]), .rst_n(core_rst_local_n));
    reset_sync sdram_reset (.clk(sdram_clk), .arst_n(board_n & lock_b & ~soft_reset[1]), .rst_n(sdram_rst_local_n));

    // The core and SDRAM resets reach tens of thousands of flops, so they ride
    // on global clock lines. The buffer carries the active-high reset because
    // synthesis then wires it straight to each flop's LSR input instead of
    // through an inverter in the fabric.
`ifdef SYNTHESIS
    wire core_rst_global;
    wire sdram_rst_global;

    DCCA core_reset_buffer  (.CLKI(~core_rst_local_n),  .CE(1'b1), .CLKO(core_rst_global));
    DCCA sdram_reset_buffer (.CLKI(~sdram_rst_local_n), .CE(1'b1), .CLKO(sdram_rst_global));

    assign core_rst_n  = ~core_rst_global;
    assign sdram_rst_n = ~sdram_rst_global;
`else
    assign core_rst_n  = core_rst_local_n;
    assign sdram_rst_n = sdram_rst_local_n;
`endif
    reset_sync tx_reset    (.clk(tx_clk),    .arst_n(board_n & lock_a & ~soft_reset[2]), .rst_n(tx_rst_n));
    reset_sync host_reset  (.clk(host_clk),  .arst_n(board_n),                           .rst_n(host_rst_n));

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : rx_domain
            reset_sync rx_reset (.clk(rx_clk[p]), .arst_n(board_n & ~soft_reset[3 + p]), .rst_n(rx_rst_n[p]));
        end
    endgenerate
endmodule
