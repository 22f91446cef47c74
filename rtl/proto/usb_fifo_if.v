module usb_fifo_if (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [7:0] ft_data_in,
    output wire [7:0] ft_data_out,
    output wire       ft_data_oe,
    input  wire       ft_rxf_n,
    input  wire       ft_txe_n,
    output wire       ft_rd_n,
    output wire       ft_wr_n,
    output wire       ft_oe_n,

    output wire       rx_valid,
    input  wire       rx_ready,
    output wire [7:0] rx_data,

    input  wire       tx_valid,
    output wire       tx_ready,
    input  wire [7:0] tx_data
);

    localparam [1:0] M_IDLE     = 2'd0;
    localparam [1:0] M_READ     = 2'd1;
    localparam [1:0] M_READ_END = 2'd2;
    localparam [1:0] M_WRITE    = 2'd3;

    // the pins are registered in their I/O cells, so a strobe decided in
    // cycle c reaches the chip at edge c+2 and the flags and data of that
    // edge are seen here in cycle c+3
    reg [1:0] mode;
    reg       settled;
    reg       driving;
    reg [2:0] quiet;
    reg [2:0] rd_pipe;
    reg [2:0] wr_pipe;
    reg       txe_last;
    reg [1:0] backoff;
    reg [1:0] hold;

    // receive fifo
    reg [7:0] rx_mem [0:15];
    reg [3:0] rx_head;
    reg [3:0] rx_tail;
    reg [4:0] rx_count;

    // transmit fifo
    reg [7:0] tx_mem [0:15];
    reg [3:0] tx_head;
    reg [3:0] tx_tail;
    reg [4:0] tx_count;

    wire rxf_seen = !ft_rxf_n;
    wire txe_seen = !ft_txe_n;

    // read side
    wire capture  = rd_pipe[2] && rxf_seen;
    wire rx_pop   = rx_valid && rx_ready;
    wire rx_room  = rx_count <= 5'd12;

    // write side, one write unresolved at a time so that TXE# rising at any
    // edge can never let a later byte through ahead of a refused one
    wire       accepted   = wr_pipe[2] && txe_seen;
    wire       refused    = wr_pipe[2] && !txe_seen;
    wire       txe_recent = txe_seen || txe_last;
    wire [4:0] tx_left    = tx_count - {4'd0, accepted};
    wire [3:0] tx_next    = tx_head + {3'd0, accepted};
    wire       tx_push    = tx_valid && tx_ready;

    wire want_write = tx_count != 5'd0 && txe_seen;
    wire want_read  = rxf_seen && rx_room;

    wire read_strobe  = mode == M_READ && settled && want_read && !want_write;

    // A refused byte is tried again after a wait that steps through 0, 1 and 2
    // cycles, so a TXE# pattern that repeats every few edges cannot starve it.
    // The first strobe of a run waits a cycle for the data enable, and a read
    // cannot end the run before then or on a refusal, or TXE# changing at
    // every edge would end every run with its first byte refused.
    wire write_strobe = mode == M_WRITE && driving && wr_pipe[1:0] == 2'b00 && tx_left != 5'd0 && txe_recent
                     && !refused && hold == 2'd0;
    wire write_idle   = wr_pipe[1:0] == 2'b00 && !write_strobe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode     <= M_IDLE;
            settled  <= 1'b0;
            driving  <= 1'b0;
            quiet    <= 3'd0;
            rd_pipe  <= 3'd0;
            wr_pipe  <= 3'd0;
            txe_last <= 1'b0;
            backoff  <= 2'd0;
            hold     <= 2'd0;
        end else begin
            rd_pipe  <= {rd_pipe[1:0], read_strobe};
            wr_pipe  <= {wr_pipe[1:0], write_strobe};
            settled  <= mode == M_READ;
            driving  <= mode == M_WRITE;
            txe_last <= txe_seen;

            if (refused) begin
                hold    <= backoff;
                backoff <= backoff == 2'd2 ? 2'd0 : backoff + 2'd1;
            end else begin
                if (hold != 2'd0)
                    hold <= hold - 2'd1;
                if (accepted)
                    backoff <= 2'd0;
            end

            quiet <= want_read ? 3'd0 : quiet + {2'd0, quiet != 3'd7};

            // the idle mode, with OE# high and the bus released, is also the
            // one-clock turnaround between reading and writing
            case (mode)
                M_IDLE:
                    if (want_write)
                        mode <= M_WRITE;
                    else if (want_read)
                        mode <= M_READ;
                M_READ:
                    if (want_write || quiet == 3'd7)
                        mode <= M_READ_END;
                M_READ_END:
                    if (rd_pipe == 3'd0 && !read_strobe)
                        mode <= M_IDLE;
                default:
                    if (driving && write_idle && (tx_left == 5'd0 || (!txe_seen && !refused && want_read)))
                        mode <= M_IDLE;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_head  <= 4'd0;
            rx_tail  <= 4'd0;
            rx_count <= 5'd0;
        end else begin
            if (capture)
                rx_tail <= rx_tail + 4'd1;
            if (rx_pop)
                rx_head <= rx_head + 4'd1;
            rx_count <= rx_count + {4'd0, capture} - {4'd0, rx_pop};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_head  <= 4'd0;
            tx_tail  <= 4'd0;
            tx_count <= 5'd0;
        end else begin
            if (tx_push)
                tx_tail <= tx_tail + 4'd1;
            tx_head  <= tx_next;
            tx_count <= tx_left + {4'd0, tx_push};
        end
    end

    // storage in lut ram
    always @(posedge clk) begin
        if (capture)
            rx_mem[rx_tail] <= ft_data_in;
        if (tx_push)
            tx_mem[tx_tail] <= tx_data;
    end

    assign rx_valid = rx_count != 5'd0;
    assign rx_data  = rx_mem[rx_head];
    assign tx_ready = tx_count != 5'd16;

    assign ft_rd_n     = !read_strobe;
    assign ft_oe_n     = !(mode == M_READ || mode == M_READ_END);
    assign ft_wr_n     = !write_strobe;
    assign ft_data_oe  = mode == M_WRITE;
    assign ft_data_out = write_strobe ? tx_mem[tx_next] : 8'h00;

endmodule
