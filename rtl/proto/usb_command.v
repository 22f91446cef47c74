module usb_command (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        rx_valid,
    output wire        rx_ready,
    input  wire [7:0]  rx_data,
    output wire        tx_valid,
    input  wire        tx_ready,
    output wire [7:0]  tx_data,

    output wire        reg_valid,
    input  wire        reg_ready,
    output wire [49:0] reg_request,
    input  wire        reg_done,
    input  wire [32:0] reg_result,

    output wire        mem_valid,
    input  wire        mem_ready,
    output wire [60:0] mem_request,
    input  wire        mem_done,
    input  wire [33:0] mem_result,

    input  wire        core_in_reset,
    output wire [7:0]  soft_reset,
    output wire        sdram_quiesce,
    input  wire        sdram_quiesced
);

    localparam [7:0] OP_REG_WRITE = 8'h01;
    localparam [7:0] OP_REG_READ  = 8'h02;
    localparam [7:0] OP_MEM_WRITE = 8'h03;
    localparam [7:0] OP_MEM_READ  = 8'h04;
    localparam [7:0] OP_RESET     = 8'h05;
    localparam [7:0] OP_RESET_GET = 8'h06;
    localparam [7:0] OP_UNKNOWN   = 8'hEE;

    localparam [3:0] C_OPCODE   = 4'd0;
    localparam [3:0] C_ARGS     = 4'd1;
    localparam [3:0] C_EXEC     = 4'd2;
    localparam [3:0] C_ISSUE    = 4'd3;
    localparam [3:0] C_WAIT     = 4'd4;
    localparam [3:0] C_QUIESCE  = 4'd5;
    localparam [3:0] C_RELEASE  = 4'd6;
    localparam [3:0] C_REPLY    = 4'd7;

    reg [3:0]  state;
    reg [7:0]  opcode;
    reg [3:0]  need;
    reg [63:0] args;
    reg        tag;
    reg        restart;
    reg [47:0] reply;
    reg [2:0]  reply_left;
    reg [7:0]  resets;
    reg        quiesce;

    function [3:0] operand_bytes;
        input [7:0] code;
        case (code)
            OP_REG_WRITE: operand_bytes = 4'd6;
            OP_REG_READ:  operand_bytes = 4'd2;
            OP_MEM_WRITE: operand_bytes = 4'd8;
            OP_MEM_READ:  operand_bytes = 4'd4;
            OP_RESET:     operand_bytes = 4'd1;
            default:      operand_bytes = 4'd0;
        endcase
    endfunction

    wire        is_memory   = opcode == OP_MEM_WRITE || opcode == OP_MEM_READ;
    wire [31:0] mem_address = opcode == OP_MEM_WRITE ? args[63:32] : args[31:0];
    wire        address_ok  = mem_address[31:27] == 5'd0 && mem_address[1:0] == 2'd0;
    wire [6:0]  wanted      = args[6:0];
    wire [15:0] reg_address = opcode == OP_REG_WRITE ? args[47:32] : args[15:0];

    wire issue_ready = is_memory ? mem_ready : reg_ready;
    wire issue       = state == C_ISSUE && !core_in_reset && issue_ready;

    wire result_in = is_memory ? (mem_done && mem_result[33] == tag) : (reg_done && reg_result[32] == tag);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= C_OPCODE;
            opcode     <= 8'd0;
            need       <= 4'd0;
            args       <= 64'd0;
            tag        <= 1'b0;
            restart    <= 1'b0;
            reply      <= 48'd0;
            reply_left <= 3'd0;
            resets     <= 8'd0;
            quiesce    <= 1'b0;
        end else begin
            case (state)
                C_OPCODE:
                    if (rx_valid) begin
                        opcode <= rx_data;
                        need   <= operand_bytes(rx_data);
                        state  <= operand_bytes(rx_data) == 4'd0 ? C_EXEC : C_ARGS;
                    end

                C_ARGS:
                    if (rx_valid) begin
                        args <= {args[55:0], rx_data};
                        need <= need - 4'd1;
                        if (need == 4'd1)
                            state <= C_EXEC;
                    end

                C_EXEC: begin
                    reply_left <= 3'd1;
                    reply      <= {opcode, 40'd0};
                    state      <= C_REPLY;
                    case (opcode)
                        OP_REG_WRITE, OP_REG_READ:
                            state <= C_ISSUE;
                        OP_MEM_WRITE, OP_MEM_READ:
                            if (address_ok) begin
                                state <= C_ISSUE;
                            end else begin
                                reply      <= {opcode, 8'd1, 32'd0};
                                reply_left <= opcode == OP_MEM_READ ? 3'd6 : 3'd2;
                            end
                        OP_RESET: begin
                            resets[7]   <= 1'b0;
                            resets[6:2] <= wanted[6:2];
                            resets[0]   <= wanted[0];
                            if (wanted[1] && !resets[1]) begin
                                quiesce <= 1'b1;
                                state   <= C_QUIESCE;
                            end else if (!wanted[1] && resets[1]) begin
                                resets[1] <= 1'b0;
                                state     <= C_RELEASE;
                            end
                        end
                        OP_RESET_GET: begin
                            reply      <= {opcode, resets, 32'd0};
                            reply_left <= 3'd2;
                        end
                        default:
                            reply <= {OP_UNKNOWN, 40'd0};
                    endcase
                end

                // A register read or a memory read cut off by a core reset is
                // issued again once the crossing reopens, under a new tag so that
                // nothing left over from the old epoch is taken as its result.
                // A write is never issued twice. It may have taken effect before
                // the reset, so it is answered with status 1.
                C_ISSUE:
                    if (issue) begin
                        tag     <= ~tag;
                        restart <= 1'b0;
                        state   <= C_WAIT;
                    end

                C_WAIT:
                    if (result_in) begin
                        state <= C_REPLY;
                        case (opcode)
                            OP_REG_READ:  begin reply <= {opcode, reg_result[31:0], 8'd0};  reply_left <= 3'd5; end
                            OP_REG_WRITE: begin reply <= {opcode, 7'd0, reg_result[0], 32'd0}; reply_left <= 3'd2; end
                            OP_MEM_WRITE: begin reply <= {opcode, 7'd0, mem_result[32], 32'd0}; reply_left <= 3'd2; end
                            OP_MEM_READ:  begin reply <= {opcode, 7'd0, mem_result[32], mem_result[32] ? 32'd0 : mem_result[31:0]}; reply_left <= 3'd6; end
                            default:      begin reply <= {opcode, 40'd0}; reply_left <= 3'd2; end
                        endcase
                    end else if (core_in_reset && (opcode == OP_REG_WRITE || opcode == OP_MEM_WRITE)) begin
                        reply      <= {opcode, 8'd1, 32'd0};
                        reply_left <= 3'd2;
                        state      <= C_REPLY;
                    end else if (core_in_reset) begin
                        restart <= 1'b1;
                    end else if (restart) begin
                        state <= C_ISSUE;
                    end

                C_QUIESCE:
                    if (sdram_quiesced) begin
                        resets[1] <= 1'b1;
                        state     <= C_REPLY;
                    end

                C_RELEASE: begin
                    quiesce <= 1'b0;
                    state   <= C_REPLY;
                end

                C_REPLY:
                    if (tx_ready) begin
                        reply      <= {reply[39:0], 8'd0};
                        reply_left <= reply_left - 3'd1;
                        if (reply_left == 3'd1)
                            state <= C_OPCODE;
                    end

                default:
                    state <= C_OPCODE;
            endcase
        end
    end

    assign rx_ready = state == C_OPCODE || state == C_ARGS;
    assign tx_valid = state == C_REPLY;
    assign tx_data  = reply[47:40];

    assign reg_valid   = issue && !is_memory;
    assign reg_request = {~tag, opcode == OP_REG_WRITE, reg_address, args[31:0]};
    assign mem_valid   = issue && is_memory;
    assign mem_request = {~tag, opcode == OP_MEM_WRITE, mem_address[26:0], args[31:0]};

    assign soft_reset    = resets;
    assign sdram_quiesce = quiesce;

endmodule
