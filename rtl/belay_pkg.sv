package belay_pkg;

  // sizes
  localparam int PROCS = 256;
  localparam int PAGES = 256;
  localparam int ROWS_PER_PAGE = 8;
  localparam int BANKS = 12;
  localparam int MOUTHS = 6;
  localparam int ROW_BITS = 384;
  localparam int BEAT_BITS = 128;
  localparam int CODE_BITS = 39;
  localparam int QUEUE_DEPTH = 32;
  localparam int SLOT_BITS = 10;

  // command opcodes, cmd_data[63:60]
  localparam logic [3:0] OP_TRANSMIT = 4'h1;
  localparam logic [3:0] OP_RELEASE = 4'h2;
  localparam logic [3:0] OP_SLOT_TICK = 4'h3;

  // event codes, event_tdata[31:28]
  localparam logic [3:0] EV_EVICTED = 4'h1;
  localparam logic [3:0] EV_EXPIRED = 4'h2;
  localparam logic [3:0] EV_CRC_FAIL = 4'h3;
  localparam logic [3:0] EV_OVERSIZE = 4'h4;
  localparam logic [3:0] EV_ECC_UNCORRECTABLE = 4'h5;
  localparam logic [3:0] EV_EMPTY_PROCESS = 4'h6;
  localparam logic [3:0] EV_STALE_NDI = 4'h7;
  localparam logic [3:0] EV_CORE_RESET = 4'h8;
  localparam logic [3:0] EV_TRANSMIT_DONE = 4'h9;
  localparam logic [3:0] EV_MALFORMED = 4'hA;
  localparam logic [3:0] EV_BAD_COMMAND = 4'hB;

  // descriptor beat fields, ingest_tdata with ingest_tuser set
  typedef struct packed {
    logic [15:0] nref;
    logic [9:0] expiry;
    logic bg2;
    logic crc16;
    logic [19:0] tbs;
    logic ndi;
    logic [7:0] process;
  } descriptor_t;

  // block admitted by the ingest port
  typedef struct packed {
    logic [8:0] pages;
    logic [15:0] nref;
    logic [9:0] expiry;
    logic bg2;
    logic crc16;
    logic [19:0] tbs;
    logic ndi;
    logic [7:0] process;
  } block_desc_t;

  localparam logic [1:0] END_OK = 2'd0;
  localparam logic [1:0] END_CRC_FAIL = 2'd1;
  localparam logic [1:0] END_MALFORMED = 2'd2;

  // block completion from the ingest port
  typedef struct packed {
    logic [1:0] status;
    logic [8:0] pages;
    logic [7:0] last_page;
    logic [7:0] first_page;
    logic [7:0] process;
  } block_end_t;

  // transmit command fields, cmd_data with opcode OP_TRANSMIT
  typedef struct packed {
    logic [20:0] g;
    logic [9:0] deadline;
    logic [1:0] layers_m1;
    logic [3:0] qm;
    logic [1:0] rv;
    logic ndi;
    logic [7:0] process;
  } transmit_t;

  // encode job granted by the scheduler
  typedef struct packed {
    logic [15:0] nref;
    logic bg2;
    logic crc16;
    logic [19:0] tbs;
    logic [7:0] first_page;
    logic [20:0] g;
    logic [1:0] layers_m1;
    logic [3:0] qm;
    logic [1:0] rv;
    logic [7:0] process;
  } job_t;

  // one code block, from segmenter to encoder to rate matcher
  typedef struct packed {
    logic last_cb;
    logic first_cb;
    logic half;
    logic [20:0] er;
    logic [14:0] k0;
    logic [14:0] ncb;
    logic [13:0] k;
    logic [13:0] kprime;
    logic [8:0] zc;
    logic [2:0] ils;
    logic bg2;
    logic [1:0] rv;
    logic [7:0] process;
  } cb_desc_t;

  function automatic logic [31:0] event_word(logic [3:0] code, logic [7:0] process, logic [19:0] detail);
    return {code, process, detail};
  endfunction

endpackage
