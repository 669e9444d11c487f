// MMU reference model
package mmu_ref;

  import mmu_pkg::*;

  // expected response of one request
  typedef struct packed {
    logic        fault;
    logic [2:0]  kind;
    logic [1:0]  level;
    logic [39:0] pa;
    logic [2:0]  perm;
  } answer_t;

  // descriptor memory, one 64-bit word per PA[39:3]
  logic [63:0] memory [logic [36:0]];
  bit          abort_address [logic [36:0]];

  // words and table bases as they were before the open change set
  logic [63:0] previous [logic [36:0]];
  logic [39:13] previous_base [int];
  bit          change_open = 0;

  // register file mirror, clk domain
  logic [15:0] budget_period;
  logic [31:0] slot_table;
  logic [7:0]  slot_cycles;
  logic [27:0] inv_page;
  logic [39:13] table_base [PARTITIONS];
  logic [7:0]  budget [PARTITIONS];
  logic [3:0]  way_mask [PARTITIONS];
  logic        irq_enable [PARTITIONS];
`ifdef ECO_RECLAIM
  logic        reclaim [PARTITIONS];
`endif
`ifdef ECO_OVERFLOW
  logic        overflow [PARTITIONS];
`endif

  // descriptor memory access
  function automatic logic [63:0] read_word(logic [39:0] address, bit old);
    logic [36:0] index = address[39:3];
    if (old && previous.exists(index))
      return previous[index];
    if (memory.exists(index))
      return memory[index];
    return 64'd0;
  endfunction

  function automatic void write_word(logic [39:0] address, logic [63:0] value);
    logic [36:0] index = address[39:3];
    if (change_open && !previous.exists(index))
      previous[index] = memory.exists(index) ? memory[index] : 64'd0;
    memory[index] = value;
  endfunction

  function automatic void set_abort(logic [39:0] address, bit value);
    if (value)
      abort_address[address[39:3]] = 1'b1;
    else if (abort_address.exists(address[39:3]))
      abort_address.delete(address[39:3]);
  endfunction

  function automatic bit aborts(logic [39:0] address);
    return abort_address.exists(address[39:3]);
  endfunction

  // change sets around an invalidation
  function automatic void open_change();
    previous.delete();
    previous_base.delete();
    change_open = 1'b1;
  endfunction

  function automatic void close_change();
    previous.delete();
    previous_base.delete();
    change_open = 1'b0;
  endfunction

  // descriptor fields
  function automatic logic [39:0] descriptor_address(logic [39:0] table_address, int level, logic [39:0] ipa);
    logic [9:0] index;
    case (level)
      1: index = ipa[39:30];
      2: index = {1'b0, ipa[29:21]};
      default: index = {1'b0, ipa[20:12]};
    endcase
    return table_address + {27'd0, index, 3'b000};
  endfunction

  function automatic answer_t fault_answer(fault_kind_e kind, int level);
    answer_t answer;
    answer = '0;
    answer.fault = 1'b1;
    answer.kind = kind;
    answer.level = level[1:0];
    return answer;
  endfunction

  // three-level walk of one request
  function automatic answer_t translate(logic [1:0] partition, logic [39:0] ipa, bit write, bit old);
    logic [39:0] table_address;
    logic [39:0] address;
    logic [63:0] descriptor;
    logic [39:0] pa;
    answer_t answer;
    if (old && previous_base.exists(int'(partition)))
      table_address = {previous_base[int'(partition)], 13'd0};
    else
      table_address = {table_base[partition], 13'd0};
    for (int level = 1; level <= 3; level++) begin
      address = descriptor_address(table_address, level, ipa);
      if (aborts(address))
        return fault_answer(FAULT_EXTERNAL, level);
      descriptor = read_word(address, old);
      if (!descriptor[0])
        return fault_answer(FAULT_TRANSLATION, level);
      if (level < 3 && descriptor[1]) begin
        table_address = {descriptor[39:12], 12'd0};
        continue;
      end
      if (level == 3 && !descriptor[1])
        return fault_answer(FAULT_TRANSLATION, level);
      case (level)
        1: pa = {descriptor[39:30], ipa[29:0]};
        2: pa = {descriptor[39:21], ipa[20:0]};
        default: pa = {descriptor[39:12], ipa[11:0]};
      endcase
      if (write ? !descriptor[7] : !descriptor[6])
        return fault_answer(FAULT_PERMISSION, level);
      answer = '0;
      answer.pa = pa;
      answer.perm = {!descriptor[54], descriptor[7], descriptor[6]};
      return answer;
    end
    return fault_answer(FAULT_TRANSLATION, 3);
  endfunction

  // fault record as read through FAULT_LO and FAULT_HI
  function automatic logic [63:0] fault_record(answer_t answer, logic [39:0] ipa, logic [5:0] stream,
                                               logic [3:0] port, bit write);
    fault_record_t record;
    record = '0;
    record.ipa = {ipa[39:12], 12'd0};
    record.stream = stream;
    record.port = port;
    record.write = write;
    record.kind = fault_kind_e'(answer.kind);
    record.level = answer.level;
    return record;
  endfunction

  // register file reset, with rst_n
  function automatic void reset_registers();
    budget_period = '0;
    slot_table = 32'hE4E4_E4E4;
    slot_cycles = 8'd4;
    inv_page = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      table_base[p] = '0;
      budget[p] = '0;
      way_mask[p] = 4'(1 << p);
      irq_enable[p] = 1'b0;
`ifdef ECO_RECLAIM
      reclaim[p] = 1'b0;
`endif
`ifdef ECO_OVERFLOW
      overflow[p] = 1'b0;
`endif
    end
  endfunction

  // register kinds
  typedef enum int {
    REGISTER_CONFIG,
    REGISTER_STATUS,
    REGISTER_WRITE_ONLY,
    REGISTER_UNLISTED
  } register_kind_e;

  function automatic int partition_of(logic [11:0] address);
    return (address >= REG_PARTITION_BASE && address < REG_PARTITION_BASE + 4 * REG_PARTITION_STRIDE)
           ? int'((address - REG_PARTITION_BASE) / REG_PARTITION_STRIDE) : -1;
  endfunction

  function automatic register_kind_e register_kind(logic [11:0] byte_address);
    logic [11:0] address = {byte_address[11:2], 2'b00};
    int p = partition_of(address);
    if (p >= 0) begin
      case (6'(address - REG_PARTITION_BASE - p * REG_PARTITION_STRIDE))
        REG_TABLE_BASE_LO, REG_TABLE_BASE_HI, REG_BUDGET, REG_WAY_MASK, REG_CTRL: return REGISTER_CONFIG;
        REG_FAULT_STATUS, REG_FAULT_LO, REG_FAULT_HI, REG_LOST_SLOTS: return REGISTER_STATUS;
        REG_FAULT_POP: return REGISTER_WRITE_ONLY;
        default: return REGISTER_UNLISTED;
      endcase
    end
    case (address)
      REG_ID, REG_BUDGET_PERIOD, REG_SLOT_TABLE, REG_SLOT_CYCLES, REG_INV_PAGE: return REGISTER_CONFIG;
      REG_INV_CMD, REG_STRAY_R: return REGISTER_STATUS;
      default: return REGISTER_UNLISTED;
    endcase
  endfunction

  // value a configuration register reads
  function automatic logic [31:0] register_value(logic [11:0] byte_address);
    logic [11:0] address = {byte_address[11:2], 2'b00};
    int p = partition_of(address);
    if (p >= 0) begin
      case (6'(address - REG_PARTITION_BASE - p * REG_PARTITION_STRIDE))
        REG_TABLE_BASE_LO: return {table_base[p][31:13], 13'd0};
        REG_TABLE_BASE_HI: return {24'd0, table_base[p][39:32]};
        REG_BUDGET: return {24'd0, budget[p]};
        REG_WAY_MASK: return {28'd0, way_mask[p]};
`ifdef ECO_RECLAIM
        REG_CTRL: return {30'd0, reclaim[p], irq_enable[p]};
`else
        REG_CTRL: return {31'd0, irq_enable[p]};
`endif
        default: return 32'd0;
      endcase
    end
    case (address)
      REG_ID: return ID_VALUE;
      REG_BUDGET_PERIOD: return {16'd0, budget_period};
      REG_SLOT_TABLE: return slot_table;
      REG_SLOT_CYCLES: return {24'd0, slot_cycles};
      REG_INV_PAGE: return {4'd0, inv_page};
      default: return 32'd0;
    endcase
  endfunction

  // register write, as the register file takes it
  function automatic void register_write(logic [11:0] byte_address, logic [31:0] data);
    logic [11:0] address = {byte_address[11:2], 2'b00};
    logic [5:0] offset;
    int p = partition_of(address);
    if (p >= 0) begin
      offset = 6'(address - REG_PARTITION_BASE - p * REG_PARTITION_STRIDE);

      // a new table base leaves cached translations of the old one until an invalidation
      if (offset == REG_TABLE_BASE_LO || offset == REG_TABLE_BASE_HI) begin
        if (!change_open)
          open_change();
        if (!previous_base.exists(p))
          previous_base[p] = table_base[p];
      end

      case (offset)
        REG_TABLE_BASE_LO: table_base[p][31:13] = data[31:13];
        REG_TABLE_BASE_HI: table_base[p][39:32] = data[7:0];
        REG_BUDGET: budget[p] = data[7:0];
        REG_WAY_MASK: way_mask[p] = data[3:0];
        REG_CTRL: begin
          irq_enable[p] = data[0];
`ifdef ECO_RECLAIM
          reclaim[p] = data[1];
`endif
        end
`ifdef ECO_OVERFLOW
        REG_FAULT_STATUS: if (data[16]) overflow[p] = 1'b0;
`endif
        default: ;
      endcase
      return;
    end
    case (address)
      REG_BUDGET_PERIOD: budget_period = data[15:0];
      REG_SLOT_TABLE: slot_table = data;
      REG_SLOT_CYCLES: slot_cycles = data[7:0];
      REG_INV_PAGE: inv_page = data[27:0];
      default: ;
    endcase
  endfunction

  // records that a queue holds after a number of faults with no pop; more
  // than 64 drop the rest, which the overflow revision records
  function automatic int queue_records(int p, int faults);
`ifdef ECO_OVERFLOW
    if (faults > FAULT_QUEUE_DEPTH)
      overflow[p] = 1'b1;
`endif
    return faults > FAULT_QUEUE_DEPTH ? FAULT_QUEUE_DEPTH : faults;
  endfunction

  function automatic logic [31:0] fault_status(int p, int records);
`ifdef ECO_OVERFLOW
    return {15'd0, overflow[p], 9'd0, 7'(records)};
`else
    return {25'd0, 7'(records)};
`endif
  endfunction

  function automatic logic irq_expected(int p, int records);
`ifdef ECO_OVERFLOW
    return (records != 0 || overflow[p]) && irq_enable[p];
`else
    return records != 0 && irq_enable[p];
`endif
  endfunction

`ifdef ECO_OVERFLOW
  // flag after a drop and a clearing write at the given edges; a drop in the
  // clearing edge wins
  function automatic logic overflow_after(int drop_edge, int clear_edge);
    return drop_edge >= clear_edge;
  endfunction
`endif

  // wheel slot owner and length
  function automatic logic [1:0] slot_owner(int slot);
    return slot_table[2 * slot +: 2];
  endfunction

  function automatic int slot_length();
    return slot_cycles == 0 ? 1 : int'(slot_cycles);
  endfunction

endpackage
