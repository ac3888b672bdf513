// Compute-domain half of the register port. A request level from the configuration domain starts one access,
// which may wait for a code memory or the residual window, and the acknowledge level is raised when the read data
// is held. A reset of the configuration domain, seen through a synchronizer, clears this half to idle. An access
// already given to a memory still completes there but is not acknowledged.
module pic_regs
  import pic_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_reset_n,

  input  logic        req_level,
  input  logic        held_we,
  input  logic [11:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack_level,
  output logic [31:0] read_data,

  input  logic        range_event,
  input  logic        kind_event,
  input  logic [15:0] dropped,
  input  logic [15:0] blocks_done,
  input  logic [15:0] window_block,
  input  logic        window_valid,
  output logic [7:0]  weight,
  output logic        window_hold,

  output logic        rep_host_req,
  output logic        cor_host_req,
  output logic        host_we,
  output logic [8:0]  host_addr,
  output logic [63:0] host_wdata,
  input  logic        rep_host_done,
  input  logic [63:0] rep_host_rdata,
  input  logic        cor_host_done,
  input  logic [63:0] cor_host_rdata,

  output logic        window_start,
  output logic [8:0]  window_addr,
  input  logic        window_done,
  input  logic [31:0] window_rdata
);

  // handshake synchronizers
  logic req_sync;
  logic cfg_running;

  pic_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req_level),
    .data_out (req_sync)
  );

  pic_sync u_cfg_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cfg_reset_n),
    .data_out (cfg_running)
  );

  // address decode
  logic is_code_rep;
  logic is_code_cor;
  logic is_residual;
  logic high_half;

  assign is_code_rep = (held_addr[11:10] == ADDR_CODE_REP[11:10]);
  assign is_code_cor = (held_addr[11:10] == ADDR_CODE_COR[11:10]);
  assign is_residual = (held_addr[11:9] == ADDR_RESIDUAL[11:9]);
  assign high_half = held_addr[0];

  // registers
  logic [3:0]  status;
  logic [31:0] staged_low;
  logic        staged_valid;
  logic [31:0] register_value;

  always_comb begin
    case (held_addr)
      ADDR_ID: register_value = ID_VALUE;
      ADDR_CONFIG: register_value = {24'd0, 4'(CORRELATOR_LANES), 4'(LANES)};
      ADDR_WEIGHT: register_value = {24'd0, weight};
      ADDR_STATUS: register_value = {28'd0, status};
      ADDR_DROPPED: register_value = {16'd0, dropped};
      ADDR_BLOCKS: register_value = {16'd0, blocks_done};
      ADDR_WINDOW: register_value = {31'd0, window_hold};
      ADDR_WINDOW_BLOCK: register_value = {15'd0, window_valid, window_block};
      default: register_value = 32'd0;
    endcase
  end

  // access sequence
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKED
  } state_t;

  state_t state;
  logic   memory_busy;
  logic   start;
  logic   code_access;
  logic   code_write;
  logic   code_read;
  logic   sequence_error;
  logic   window_read;
  logic   register_write;
  logic   memory_done;
  logic   host_done;
  logic [63:0] host_rdata;

  assign start = (state == IDLE) && req_sync && cfg_running && !memory_busy;
  assign code_access = is_code_rep | is_code_cor;
  assign code_write = start && code_access && held_we && high_half && staged_valid;
  assign code_read = start && code_access && !held_we;
  assign sequence_error = start && code_access && held_we && high_half && !staged_valid;
  assign window_read = start && is_residual && !held_we && window_valid;
  assign register_write = start && held_we && !code_access;
  assign host_done = rep_host_done | cor_host_done;
  assign host_rdata = rep_host_done ? rep_host_rdata : cor_host_rdata;
  assign memory_done = host_done | window_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_level <= 1'b0;
      memory_busy <= 1'b0;
      rep_host_req <= 1'b0;
      cor_host_req <= 1'b0;
      window_start <= 1'b0;
    end else begin
      window_start <= window_read;
      if (code_write || code_read) begin
        memory_busy <= 1'b1;
        rep_host_req <= is_code_rep;
        cor_host_req <= is_code_cor;
      end else if (window_read) begin
        memory_busy <= 1'b1;
      end else if (memory_done) begin
        memory_busy <= 1'b0;
        rep_host_req <= 1'b0;
        cor_host_req <= 1'b0;
      end

      // The other domain's reset clears this half synchronously, so a cut access is never acknowledged.
      if (!cfg_running) begin
        state <= IDLE;
        ack_level <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (code_write || code_read || window_read) begin
              state <= ACCESS;
            end else if (start) begin
              state <= ACKED;
              ack_level <= 1'b1;
            end
          end
          ACCESS: begin
            if (memory_done) begin
              state <= ACKED;
              ack_level <= 1'b1;
            end
          end
          default: begin
            if (!req_sync) begin
              state <= IDLE;
              ack_level <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // read data and memory requests
  always_ff @(posedge clk) begin
    if (start) begin
      read_data <= (held_we || is_residual || code_access) ? 32'd0 : register_value;
      host_we <= held_we;
      host_addr <= held_addr[9:1];
      host_wdata <= {held_wdata, staged_low};
      window_addr <= held_addr[8:0];
    end else if (host_done) begin
      read_data <= high_half ? host_rdata[63:32] : host_rdata[31:0];
    end else if (window_done) begin
      read_data <= window_rdata;
    end
  end

  // writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= 8'd0;
      window_hold <= 1'b0;
      staged_valid <= 1'b0;
      status <= 4'b0100;
    end else begin
      if (register_write && held_addr == ADDR_WEIGHT) begin
        weight <= held_wdata[7:0];
      end
      if (register_write && held_addr == ADDR_WINDOW) begin
        window_hold <= held_wdata[0];
      end
      if (start && code_access && held_we) begin
        staged_valid <= !high_half;
      end
      for (int b = 0; b < 4; b++) begin
        if (register_write && held_addr == ADDR_STATUS && held_wdata[b]) begin
          status[b] <= 1'b0;
        end
      end
      if (range_event) begin
        status[0] <= 1'b1;
      end
      if (sequence_error) begin
        status[1] <= 1'b1;
      end
      if (kind_event) begin
        status[3] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && code_access && held_we && !high_half) begin
      staged_low <= held_wdata;
    end
  end

  // checks
  a_held_stable: assert property (@(posedge clk) disable iff (!rst_n) (state != IDLE && req_sync) |-> $stable(held_addr) && $stable(held_we) && $stable(held_wdata));
  a_one_memory: assert property (@(posedge clk) disable iff (!rst_n) !(rep_host_req && cor_host_req));
  a_done_expected: assert property (@(posedge clk) disable iff (!rst_n) memory_done |-> memory_busy);
  a_ack_only_running: assert property (@(posedge clk) disable iff (!rst_n) $rose(ack_level) |-> $past(cfg_running));

endmodule
