// MMU shared definitions
package mmu_pkg;

  // sizes
  localparam int PORTS = 16;
  localparam int PARTITIONS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 512;
  localparam int SCAN_CHAINS = 48;
  localparam int WALK_CACHE_ENTRIES = 256;
  localparam int FAULT_QUEUE_DEPTH = 64;

  // result kinds on the lanes to the ports
  typedef enum logic [2:0] {
    RESULT_HIT    = 3'd1,
    RESULT_WALK   = 3'd2,
    RESULT_WAIT   = 3'd3,
    RESULT_RETRY  = 3'd4,
    RESULT_ANSWER = 3'd5,
    RESULT_INVAL  = 3'd6
  } result_kind_e;

  // invalidation scopes
  typedef enum logic [1:0] {
    SCOPE_NONE      = 2'd0,
    SCOPE_ALL       = 2'd1,
    SCOPE_PARTITION = 2'd2,
    SCOPE_PAGE      = 2'd3
  } inval_scope_e;

  // fault kinds
  typedef enum logic [2:0] {
    FAULT_NONE        = 3'd0,
    FAULT_TRANSLATION = 3'd1,
    FAULT_PERMISSION  = 3'd2,
    FAULT_EXTERNAL    = 3'd3
  } fault_kind_e;

  // permission bit positions in perm[2:0]
  localparam int PERM_READ = 0;
  localparam int PERM_WRITE = 1;
  localparam int PERM_EXECUTE = 2;

  // one lane of results to the ports
  typedef struct packed {
    logic         valid;
    logic [3:0]   port;
    result_kind_e kind;
    logic [39:12] pa;
    logic [2:0]   perm;
    logic         cacheable;
    logic         fault;
    fault_kind_e  fault_kind;
    logic [1:0]   fault_level;
    inval_scope_e inval_scope;
    logic [1:0]   inval_partition;
    logic [39:12] inval_page;
  } result_t;

  // main-TLB entry, split over the two macros of a way
  typedef struct packed {
    logic [5:0]   reserved;
    logic [1:0]   shareability;
    logic [3:0]   attributes;
    logic [2:0]   perm;
    logic [39:12] pa;
    logic [1:0]   owner;
    logic [39:21] tag;
  } tlb_entry_t;

  // walk request from the compare stage to a walker
  typedef struct packed {
    logic [3:0]   port;
    logic [39:12] ipa;
    logic         write;
    logic [5:0]   stream;
    logic         replace_valid;
    logic [1:0]   replace_way;
  } walk_start_t;

  // fill request from a walker
  typedef struct packed {
    tlb_entry_t   entry;
    logic [8:0]   set;
    logic         replace_valid;
    logic [1:0]   replace_way;
  } fill_request_t;

  // invalidation command to the sequencer and walkers
  typedef struct packed {
    inval_scope_e scope;
    logic [1:0]   partition;
    logic [39:12] page;
  } inval_command_t;

  // fault record as stored and read by register
  typedef struct packed {
    logic [7:0]   reserved;
    logic [1:0]   level;
    fault_kind_e  kind;
    logic         write;
    logic [3:0]   port;
    logic [5:0]   stream;
    logic [39:0]  ipa;
  } fault_record_t;

  // register offsets, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BUDGET_PERIOD = 12'h004;
  localparam logic [11:0] REG_SLOT_TABLE = 12'h008;
  localparam logic [11:0] REG_SLOT_CYCLES = 12'h00C;
  localparam logic [11:0] REG_INV_PAGE = 12'h010;
  localparam logic [11:0] REG_INV_CMD = 12'h014;
  localparam logic [11:0] REG_STRAY_R = 12'h018;
  localparam logic [11:0] REG_PARTITION_BASE = 12'h100;
  localparam logic [11:0] REG_PARTITION_STRIDE = 12'h040;
  localparam logic [5:0] REG_TABLE_BASE_LO = 6'h00;
  localparam logic [5:0] REG_TABLE_BASE_HI = 6'h04;
  localparam logic [5:0] REG_BUDGET = 6'h08;
  localparam logic [5:0] REG_WAY_MASK = 6'h0C;
  localparam logic [5:0] REG_CTRL = 6'h10;
  localparam logic [5:0] REG_FAULT_STATUS = 6'h14;
  localparam logic [5:0] REG_FAULT_LO = 6'h18;
  localparam logic [5:0] REG_FAULT_HI = 6'h1C;
  localparam logic [5:0] REG_FAULT_POP = 6'h20;
  localparam logic [5:0] REG_LOST_SLOTS = 6'h24;
  localparam logic [31:0] ID_VALUE = 32'h4D4D_5501;

  // main-TLB write seen by lookups in flight (fill bypass)
  typedef struct packed {
    logic         valid;
    logic [8:0]   set;
    logic [1:0]   way;
    logic         entry_valid;
    tlb_entry_t   entry;
  } tlb_write_t;

endpackage
