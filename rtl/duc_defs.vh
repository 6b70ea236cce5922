// Shared constants of the up-converter datapath.

// SLOT CONFIGURATION RECORD
localparam SLOT_CONFIG_BITS = 68;
localparam CFG_ENABLE       = 0;    // 1 bit
localparam CFG_BANDWIDTH    = 1;    // 2 bits, 0 5 MHz, 1 10 MHz, 2 20 MHz
localparam CFG_ANTENNA      = 3;    // 1 bit, 0 A, 1 B
localparam CFG_FREQUENCY    = 4;    // 32 bits, signed NCO word
localparam CFG_PHASE        = 36;   // 16 bits
localparam CFG_GAIN         = 52;   // 16 bits, g_eff with the CORDIC gain folded in
localparam CONFIG_BUS_BITS  = 8 * SLOT_CONFIG_BITS;

// RAMP WORD OF A SLOT, FORMED BY CFG AT ARM
localparam RAMP_WORD_BITS    = 70;
localparam RAMP_UP           = 0;   // 22 bits, added at Sw and through a ramp-up
localparam RAMP_DOWN         = 22;  // 22 bits, added through a ramp-down
localparam RAMP_RESTART      = 44;  // 22 bits, the up step at a restart
localparam RAMP_START        = 66;  // the commit starts the slot with a ramp
localparam RAMP_RESTART_RAMP = 67;  // a restart ramps the slot up
localparam RAMP_DOWN_CLASS   = 68;  // 2 bits, 0 none, 1 to 3 B_off at offset 0, 44, 66
localparam RAMP_BUS_BITS     = 8 * RAMP_WORD_BITS;

localparam BW_5MHZ  = 2'd0;
localparam BW_10MHZ = 2'd1;
localparam BW_20MHZ = 2'd2;

// INDICES AND DELAYS
localparam INDEX_BITS     = 12;     // buffer index modulo 4096
localparam PLAYOUT_DELAY  = 128;    // indices between frame time and buffer read
localparam SWITCH_DELAY   = 83;     // Sw = 4*Tc + 83
localparam OFFSET_5MHZ    = 0;
localparam OFFSET_10MHZ   = 44;
localparam OFFSET_20MHZ   = 66;

// SLOT FIFO ENTRY
localparam FIFO_ENTRY_BITS = 36;
localparam ENTRY_SAMPLE    = 2'd0;  // bits 31:0 I and Q, zero when V was clear
localparam ENTRY_COMMIT    = 2'd1;  // bit 33 new epoch, bits 9:0 Tc modulo 1024
localparam ENTRY_RESTART   = 2'd2;  // start from zero state with the committed set at turn 0
// entry layout: {kind[1:0], epoch, spare, payload[31:0]}

// ALIGNMENT BUFFER ENTRY
// {epoch, index[11:9], I[15:0], Q[15:0]}
localparam BUFFER_ENTRY_BITS = 36;

// CFR SET OF ONE ANTENNA IN TX, THRESHOLD TERMS FORMED BY CFG
localparam CFR_GUARD_BITS     = 3;      // G of the error CORDIC
localparam CFR_GAIN_INVERSE   = 39797;  // round(2^16 / K_NC), equal for every NC from 10 up
localparam CFR_ROTATION_BITS  = 15 + CFR_GUARD_BITS;
localparam CFR_SET_ENABLE     = 0;      // 1 bit
localparam CFR_SET_SQUARED    = 1;      // 30 bits, T^2
localparam CFR_SET_ROTATION   = 31;     // CFR_ROTATION_BITS bits, A
localparam CFR_SET_PAGE       = CFR_SET_ROTATION + CFR_ROTATION_BITS;
localparam CFR_SET_BITS       = CFR_SET_PAGE + 1;

// CFR UNIT OF EACH ANTENNA, CHOSEN ON THE MODEL
localparam CFR_GENERATORS = 5;      // N, three MULT18X18D per generator
localparam CFR_LENGTH     = 256;    // L
localparam CFR_WINDOW     = 3;      // W
localparam CFR_STAGES     = 12;     // NC
