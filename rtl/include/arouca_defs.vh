`ifndef AROUCA_DEFS_VH
`define AROUCA_DEFS_VH

// header record, receive parser to validator
`define HDR_KIND        2:0
`define HDR_QP          10:3
`define HDR_PSN         34:11
`define HDR_VA          98:35
`define HDR_RKEY        130:99
`define HDR_LEN         162:131
`define HDR_SWAP        226:163
`define HDR_CMP         290:227
`define HDR_PORT        292:291
`define HDR_W           293

`define KIND_NONE       3'd0
`define KIND_READ       3'd1
`define KIND_CMP_SWAP   3'd2
`define KIND_FETCH_ADD  3'd3

// ring entry, four (72,64) words, data bits only
`define ENT_PSN         23:0
`define ENT_COUNT       39:24
`define ENT_KIND        41:40
`define ENT_SPARE       63:42
`define ENT_ADDR        95:64
`define ENT_LEN         127:96
`define ENT_MR          135:128
`define ENT_GEN         143:136
`define ENT_RESULT      255:192
`define ENT_W           256

// scheduler command, validator to scheduler in pipeline cycle 11
`define CMD_KIND        2:0
`define CMD_QP          10:3
`define CMD_PORT        12:11
`define CMD_SEQ         16:13
`define CMD_PSN         40:17
`define CMD_SYNDROME    48:41
`define CMD_ENTRY       304:49
`define CMD_GEN_OK      305
`define CMD_W           306

`define CMD_NEW_READ    3'd1
`define CMD_NEW_ATOMIC  3'd2
`define CMD_DUPLICATE   3'd3
`define CMD_NAK         3'd4
`define CMD_REARM       3'd5
`define CMD_ERROR       3'd6

// AETH syndromes
`define SYN_ACK         8'h1f
`define SYN_PSN_SEQ     8'h60
`define SYN_INVALID     8'h61
`define SYN_ACCESS      8'h62
`define SYN_OPERATIONAL 8'h63

// atomic command, validator to executor in pipeline cycle 12
`define ATM_OP          0
`define ATM_QP          8:1
`define ATM_SEQ         12:9
`define ATM_ADDR        44:13
`define ATM_SWAP        108:45
`define ATM_CMP         172:109
`define ATM_EPOCH       173
`define ATM_W           174

// packet command, scheduler to response builder
`define PKT_KIND        2:0
`define PKT_SLOT        5:3
`define PKT_QP          13:6
`define PKT_PSN         37:14
`define PKT_LEN         48:38
`define PKT_OFFSET      52:49
`define PKT_SYNDROME    60:53
`define PKT_MSN         84:61
`define PKT_ATOMIC      148:85
`define PKT_DMAC        196:149
`define PKT_DIP         228:197
`define PKT_DQPN        252:229
`define PKT_SPORT       268:253
`define PKT_W           269

`define PKT_READ_FIRST  3'd0
`define PKT_READ_MIDDLE 3'd1
`define PKT_READ_LAST   3'd2
`define PKT_READ_ONLY   3'd3
`define PKT_ACK         3'd4
`define PKT_ATOMIC_ACK  3'd5

// fetch tag, fetch engine to builders through the memory bridge
`define TAG_ROW         6:0
`define TAG_SLOT        9:7
`define TAG_PORT        11:10
`define TAG_W           12

// payload buffer
`define SLOT_ROWS       65
`define SLOTS           7

// trace event
`define TEV_CODE        7:0
`define TEV_QP          15:8
`define TEV_PSN         39:16
`define TEV_DATA        87:40
`define TEV_W           88

// issue events share stream 0 with the headers, enabled by TRACE_MASK_HEADER
// bits 2 and 3; their fields are bits of TEV_DATA, and PSN is zero
`define TEV_ISSUE_DELAY     47:44
`define TEV_FETCH_BEAT      22:0
`define TEV_FETCH_BEATS     28:23
`define TEV_FETCH_ROW       35:29
`define TEV_FETCH_SLOT      38:36
`define TEV_FETCH_PORT      40:39
`define TEV_FETCH_COMMAND   41
`define TEV_ATOMIC_ADDR     31:0
`define TEV_ATOMIC_SEQ      35:32
`define TEV_ATOMIC_OP       36
`define TRACE_MASK_FETCH    2
`define TRACE_MASK_ATOMIC   3

// trace event codes by stream; decisions are TRC_DROP plus the validator's
// action, packets TRC_READ_FIRST plus the packet kind
`define TRC_HEADER          8'h01
`define TRC_FETCH           8'h02
`define TRC_ATOMIC_COMMAND  8'h03
`define TRC_DROP            8'h10
`define TRC_NEW_READ        8'h11
`define TRC_NEW_ATOMIC      8'h12
`define TRC_DUP_MATCH       8'h13
`define TRC_DUP_NO_MATCH    8'h14
`define TRC_SEQ_NAK         8'h15
`define TRC_GAP_DROP        8'h16
`define TRC_INVALID_NAK     8'h17
`define TRC_ACCESS_NAK      8'h18
`define TRC_REARM           8'h19
`define TRC_SET_ERROR       8'h1a
`define TRC_RESET           8'h1b
`define TRC_NO_OPERATION    8'h1c
`define TRC_AGED            8'h1d
`define TRC_READ_FIRST      8'h20
`define TRC_READ_MIDDLE     8'h21
`define TRC_READ_LAST       8'h22
`define TRC_READ_ONLY       8'h23
`define TRC_ACK             8'h24
`define TRC_ATOMIC_ACK      8'h25
`define TRC_REWIND          8'h30
`define TRC_DUP_DROPPED     8'h31
`define TRC_GAP             8'h00
`define TRC_PAD             8'h01

`endif
