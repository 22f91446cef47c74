// 16M x 32 SDR SDRAM, shared by the controller and the device model

localparam SDRAM_COL_W   = 9;
localparam SDRAM_BANK_W  = 2;
localparam SDRAM_ROW_W   = 13;
localparam SDRAM_WORD_W  = SDRAM_COL_W + SDRAM_BANK_W + SDRAM_ROW_W;
localparam SDRAM_ROWS    = 1 << SDRAM_ROW_W;

localparam SDRAM_CAS_LATENCY  = 3;
localparam SDRAM_BURST_LENGTH = 4;

// assumed datasheet figures (-7 speed grade, 3.3 V), in picoseconds
localparam SDRAM_T_CK_MIN_PS = 7000;
localparam SDRAM_T_RCD_PS    = 18000;
localparam SDRAM_T_RP_PS     = 18000;
localparam SDRAM_T_RAS_PS    = 42000;
localparam SDRAM_T_RC_PS     = 60000;
localparam SDRAM_T_RRD_PS    = 14000;
localparam SDRAM_T_WR_PS     = 15000;
localparam SDRAM_T_RFC_PS    = 66000;
localparam SDRAM_T_XSR_PS    = 70000;
localparam SDRAM_T_AC_PS     = 5400;
localparam SDRAM_T_OH_PS     = 2500;
localparam SDRAM_T_IS_PS     = 1500;
localparam SDRAM_T_IH_PS     = 800;
localparam SDRAM_T_MRD_CK    = 2;

// row retention and the longest a row may stay open, in nanoseconds
localparam SDRAM_T_REF_NS    = 64000000;
localparam SDRAM_T_RAS_MAX_NS = 100000;
localparam SDRAM_T_POWERUP_NS = 100000;
