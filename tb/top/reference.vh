    // host memory: the fill pattern plus every write the testbench knows of,
    // kept per 32-bit word in an open-addressed table
    localparam REF_SLOTS = 65536;

    reg [24:0] ref_key   [0:REF_SLOTS-1];
    reg [31:0] ref_value [0:REF_SLOTS-1];
    reg        ref_used  [0:REF_SLOTS-1];
    integer    ref_count;

    initial begin : ref_init
        integer i;
        for (i = 0; i < REF_SLOTS; i = i + 1)
            ref_used[i] = 1'b0;
        ref_count = 0;
    end

    function [23:0] device_word(input [26:0] address);
        device_word = {address[26:10], address[8:2]};
    endfunction

    function [31:0] pattern_word(input [26:0] address);
        reg [31:0] base;
        begin
            base = {7'd0, address[9], device_word(address)};
            pattern_word = base * 32'h9E3779B1 + 32'h7F4A7C15;
        end
    endfunction

    function integer ref_slot(input [24:0] word);
        integer slot;
        integer probes;
        begin
            slot = (word ^ (word >> 16)) % REF_SLOTS;
            probes = 0;
            while (ref_used[slot] && ref_key[slot] != word && probes < REF_SLOTS) begin
                slot = (slot + 1) % REF_SLOTS;
                probes = probes + 1;
            end
            ref_slot = slot;
        end
    endfunction

    function [31:0] ref_word(input [26:0] address);
        integer slot;
        begin
            slot = ref_slot(address[26:2]);
            if (ref_used[slot])
                ref_word = ref_value[slot];
            else
                ref_word = pattern_word(address);
        end
    endfunction

    function [7:0] ref_byte(input [26:0] address);
        reg [31:0] word;
        begin
            word = ref_word(address);
            ref_byte = word[8 * address[1:0] +: 8];
        end
    endfunction

    function [63:0] ref_dword(input [26:0] address);
        ref_dword = {ref_word(address + 4), ref_word(address)};
    endfunction

    task ref_write_word(input [26:0] address, input [31:0] value);
        integer slot;
        begin
            slot = ref_slot(address[26:2]);
            if (!ref_used[slot]) begin
                if (ref_count >= REF_SLOTS - 1) begin
                    $display("ERROR: reference memory table full");
                    $fatal(1, "reference memory table full");
                end
                ref_used[slot] = 1'b1;
                ref_key[slot] = address[26:2];
                ref_count = ref_count + 1;
            end
            ref_value[slot] = value;
        end
    endtask

    task ref_write_dword(input [26:0] address, input [63:0] value);
        begin
            ref_write_word(address, value[31:0]);
            ref_write_word(address + 4, value[63:32]);
        end
    endtask

    // atomics on the little-endian 64-bit operand
    function [63:0] atomic_apply(input [2:0] kind, input [63:0] original, input [63:0] swap,
                                 input [63:0] compare);
        if (kind == `KIND_FETCH_ADD)
            atomic_apply = original + swap;
        else
            atomic_apply = (original == compare) ? swap : original;
    endfunction

    // backdoor view of the device models, for checks that bypass the design
    function [31:0] device_read(input [26:0] address);
        if (address[9])
            device_read = u_sdram_b.read_word(device_word(address));
        else
            device_read = u_sdram_a.read_word(device_word(address));
    endfunction

    function [63:0] device_dword(input [26:0] address);
        device_dword = {device_read(address + 4), device_read(address)};
    endfunction

    // responder rules that the directed tests apply to cycle stamps taken in the core
    function integer atomic_duplicate_answers(input integer command_cycle, input integer ack_cycle);
        atomic_duplicate_answers = command_cycle > ack_cycle ? 2 : 1;
    endfunction

    // a new read whose MR is written in its cycles 2 to 10 sends no packet, and one
    // accepted after the write is checked against the new MR
    function read_refused_by_mr_write(input integer write_offset, input mr_enabled_after);
        read_refused_by_mr_write = (write_offset >= 2 && write_offset <= 10) || (write_offset <= 0 && !mr_enabled_after);
    endfunction
