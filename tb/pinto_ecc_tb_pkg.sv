`timescale 1ns/1ps
// Code, register map and record types of the top-level testbench.
package pinto_ecc_tb_pkg;

// STATUS CODES
localparam logic [1:0] ST_OK            = 2'd0;
localparam logic [1:0] ST_CORRECTED     = 2'd1;
localparam logic [1:0] ST_UNCORRECTABLE = 2'd2;
localparam logic [1:0] ST_ERROR         = 2'd3;

// REGISTER OFFSETS
localparam logic [11:0] REG_ID            = 12'h000;
localparam logic [11:0] REG_CTRL          = 12'h004;
localparam logic [11:0] REG_STATUS        = 12'h008;
localparam logic [11:0] REG_CHAN_READY    = 12'h00C;
localparam logic [11:0] REG_CHECK_BASE_LO = 12'h010;
localparam logic [11:0] REG_CHECK_BASE_HI = 12'h014;
localparam logic [11:0] REG_WRLAT         = 12'h018;
localparam logic [11:0] REG_DRAIN         = 12'h01C;
localparam logic [11:0] REG_SCRUB_GAP     = 12'h020;
localparam logic [11:0] REG_PATROL_LINES  = 12'h024;
localparam logic [11:0] REG_IRQ_STATUS    = 12'h030;
localparam logic [11:0] REG_IRQ_ENABLE    = 12'h034;
localparam logic [11:0] REG_CE_COUNT      = 12'h040;
localparam logic [11:0] REG_UE_COUNT      = 12'h060;
localparam logic [11:0] REG_LOG_STATUS    = 12'h080;
localparam logic [11:0] REG_LOG_ADDR_LO   = 12'h084;
localparam logic [11:0] REG_LOG_ADDR_HI   = 12'h088;

localparam logic [31:0] ID_VALUE = 32'h5045_0001;

// IRQ BITS
localparam int IRQ_CE           = 0;
localparam int IRQ_UE           = 1;
localparam int IRQ_SCRUB_DONE   = 2;
localparam int IRQ_CHAN_RESET   = 3;
localparam int IRQ_LOG_OVERFLOW = 4;

// WORD CLASSES
localparam int WORD_OK    = 0;
localparam int WORD_DATA  = 1;  // single data-bit error, corrected
localparam int WORD_CHECK = 2;  // single check-bit error
localparam int WORD_UE    = 3;

// RECORDS
typedef struct {
    logic         write;
    logic [33:0]  addr;
    logic [255:0] data;
} request_t;

typedef struct {
    int           id;
    logic [33:0]  addr;
    logic [255:0] data;
    logic [1:0]   status;
    bit           may_error;   // ERROR is accepted in place of the checked result
    bit           must_error;  // only ERROR is accepted
    bit           unchecked;   // data and status not known to the bench
    int           ce_words;
    int           ue_words;
    real          accepted_ns;
} response_t;

typedef struct {
    int           id;
    logic         write;
    logic [28:0]  line;
    logic [255:0] data;
    bit           optional;    // the command may never appear (dropped by a reset or refused read)
    bit           dropped;     // a write that a DFI reset has dropped: its command must not appear
} foreground_t;

typedef struct {
    int           id;
    logic         write;
    logic         check;
    logic [28:0]  line;
    int           kind;        // CMD_FOREGROUND, CMD_SCRUB or CMD_CHECK
    logic [255:0] data;        // expected data of a foreground write
    int           slot;        // command slot, in edges of the channel's DFI clock
    int           data_edge;   // read: edge that registers the last beat; write: wrcmd edge
    bit           late;        // a scrub write-back issued after a foreground write to its line
} command_t;

localparam int CMD_FOREGROUND = 0;
localparam int CMD_SCRUB      = 1;
localparam int CMD_CHECK      = 2;
localparam int CMD_ORPHAN     = 3;   // wrcmd with no command behind it
localparam int CMD_DROPPED    = 4;   // write whose line a reset has dropped

typedef struct {
    int           id;
    logic [28:0]  line;
    int           kind;
    logic [255:0] data;
    int           wrcmd_edge;
    int           latency;     // WRLAT chosen by the first beat, 0 until then
    int           beats;
    bit           tolerant;    // cut or missing answer accepted (reset in flight)
    bit           must_mask;   // only a fully masked answer is accepted
    bit           alone;       // no other write data was pending at its wrcmd
    bit           late;
    logic [255:0] captured;
    logic [31:0]  captured_mask;
} write_t;

typedef struct {
    int           channel;
    logic [33:0]  addr;
    int           lines;
} scrub_t;

endpackage
