// Configuration-domain half of the register port. A request from the host is captured with its address and data,
// which then stay still while the request level crosses to the compute domain, and reg_ack follows the returning
// acknowledge level through the four phases. A compute-domain reset, seen through a synchronizer, clears this
// half to idle, so a request that the host still holds afterwards is served once.
module pic_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        compute_reset_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        held_we,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_data
);

  // port flops
  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // handshake synchronizers
  logic ack_sync;
  logic compute_running;

  pic_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .data_in  (ack_level),
    .data_out (ack_sync)
  );

  pic_sync u_compute_reset_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .data_in  (compute_reset_n),
    .data_out (compute_running)
  );

  // four-phase sequence
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE,
    CLEAR
  } state_t;

  state_t state;
  logic   capture;

  assign capture = (state == IDLE) && req_q && !ack_sync && compute_running;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!compute_running) begin
      state <= IDLE;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= WAIT;
            req_level <= 1'b1;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            state <= DONE;
            reg_ack <= 1'b1;
          end
        end
        DONE: begin
          if (!req_q) begin
            state <= CLEAR;
            reg_ack <= 1'b0;
            req_level <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Address and data are held from the capture to the next one and are not reset.
  always_ff @(posedge cfg_clk) begin
    if (capture) begin
      held_we <= we_q;
      held_addr <= addr_q;
      held_wdata <= wdata_q;
    end
    if (state == WAIT && ack_sync) begin
      reg_rdata <= read_data;
    end
  end

  // checks
  a_ack_after_ack_level: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n) $rose(reg_ack) |-> $past(ack_sync));
  a_req_held_while_waiting: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n) (state == WAIT) |-> req_level);
  a_held_still: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n) req_level |=> $stable(held_addr) && $stable(held_we) && $stable(held_wdata));

endmodule
