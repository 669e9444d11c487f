// Invalidation sequencer
module mmu_inval_sequencer
  import mmu_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  // commands from the register file
  input  logic           inval_request,
  input  inval_command_t inval_command,
  output logic           inval_accept,
  output logic           inval_busy,
  // lookup stream
  output logic           arbiter_request,
  output inval_command_t command,
  output logic           clear_enable,
  output logic [3:0]     clear_partition,
  output logic           clear_page,
  // walkers
  output logic           walker_inval,
  input  logic [3:0]     walk_active,
  input  logic [3:0]     walk_start,
  // drain round
  output logic           inval_drain,
  input  logic [15:0]    port_drained
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_CLEAR,
    STATE_SETTLE,
    STATE_DRAIN
  } state_e;

  state_e     state;
  logic [2:0] settle_count;
  logic [3:0] walk_pending;
  logic [3:0] affected;

  // partitions the command clears
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      affected[p] = command.scope == SCOPE_ALL
                 || ((command.scope == SCOPE_PARTITION || command.scope == SCOPE_PAGE)
                     && command.partition == 2'(p));
    end
  end

  assign arbiter_request = state == STATE_REQUEST;
  assign clear_enable = state == STATE_CLEAR;
  assign walker_inval = state == STATE_CLEAR;
  assign clear_partition = affected;
  assign clear_page = command.scope == SCOPE_PAGE;
  assign inval_busy = state != STATE_IDLE;

  // The broadcast leaves lane A four cycles after the clear cycle, from the
  // decision stage of pipe A, and is registered at the ports and taken two
  // cycles later. The drain request passes the same port register, so it
  // still reaches every port after the broadcast. The round also waits until
  // every port has lowered its drained flag from the previous round.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      inval_accept <= 1'b0;
      inval_drain <= 1'b0;
      settle_count <= '0;
      walk_pending <= '0;
    end else begin
      inval_accept <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (inval_request) begin
            inval_accept <= 1'b1;
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          state <= STATE_CLEAR;
        end
        STATE_CLEAR: begin
          walk_pending <= affected;
          settle_count <= '0;
          state <= STATE_SETTLE;
        end
        STATE_SETTLE: begin
          walk_pending <= walk_pending & (walk_active | walk_start);
          if (settle_count != 3'd4) begin
            settle_count <= settle_count + 3'd1;
          end
          if (settle_count == 3'd4 && walk_pending == '0 && port_drained == '0) begin
            inval_drain <= 1'b1;
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (port_drained == '1) begin
            inval_drain <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // command, held while busy
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      command <= inval_command;
    end
  end

endmodule
