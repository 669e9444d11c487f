// Testbench types and random source
package mmu_tb_pkg;

  // one request as a master presents it
  typedef struct packed {
    logic [39:0] ipa;
    logic [1:0]  partition;
    logic [5:0]  stream;
    logic        write;
  } request_t;

  // request waiting for its response
  typedef struct packed {
    request_t    request;
    int unsigned accept_edge;
    int unsigned partition_reads;
  } pending_t;

  // page that a master may pick, with the offset it may add and the level of its leaf (0: none)
  typedef struct packed {
    logic [2:0]  root;
    logic [1:0]  partition;
    logic [39:0] ipa;
    logic [39:0] offset_mask;
    logic [1:0]  level;
  } page_t;

  // read accepted by the memory model
  typedef struct packed {
    logic [1:0]  id;
    logic [39:0] address;
    logic        aborts;
    logic [63:0] data;
    int unsigned due;
  } read_t;

  // xorshift source, so that a seed gives the same traffic in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return limit <= 1 ? 0 : int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

endpackage
