// Read port of one code memory, used by its lanes and by the register port.
// Lane fetches are granted one a cycle, lowest lane first, and a host access
// starts only in a cycle with no lane request waiting. A granted access drives
// the memory one cycle later, its word is in the wrapper's register two cycles
// after that, and one more register fans the word out to the lanes.
module pic_code_reader #(
  parameter int REQUESTERS = 6,
  parameter int LANE_BITS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [REQUESTERS-1:0]   fetch_req,
  input  logic [REQUESTERS*9-1:0] fetch_addr,
  input  logic                    host_req,
  input  logic                    host_we,
  input  logic [8:0]              host_addr,
  input  logic [63:0]             host_wdata,
  input  logic [63:0]             mem_dout,
  output logic [REQUESTERS-1:0]   fetch_grant,
  output logic                    code_valid,
  output logic [LANE_BITS-1:0]    code_lane,
  output logic [63:0]             code_word,
  output logic                    host_done,
  output logic [63:0]             host_rdata,
  output logic                    mem_men,
  output logic                    mem_wen,
  output logic                    mem_ren,
  output logic [8:0]              mem_addr,
  output logic [63:0]             mem_din
);

  // Arbitration
  logic [REQUESTERS-1:0] waiting;
  logic lane_pick;
  logic [LANE_BITS-1:0] picked_lane;
  logic [8:0] picked_addr;
  logic host_busy;
  logic host_start;

  // A lane keeps its request up in its grant cycle, so that cycle does not count.
  assign waiting = fetch_req & ~fetch_grant;

  always_comb begin
    lane_pick = 1'b0;
    picked_lane = '0;
    picked_addr = '0;
    for (int lane = REQUESTERS - 1; lane >= 0; lane--) begin
      if (waiting[lane]) begin
        lane_pick = 1'b1;
        picked_lane = LANE_BITS'(lane);
        picked_addr = fetch_addr[9*lane +: 9];
      end
    end
  end

  assign host_start = host_req & ~host_busy & ~lane_pick;

  // Grant stage
  logic select_lane;
  logic select_host;
  logic select_write;
  logic [LANE_BITS-1:0] select_index;
  logic [8:0] select_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_grant <= '0;
      select_lane <= 1'b0;
      select_host <= 1'b0;
      host_busy <= 1'b0;
    end else begin
      for (int lane = 0; lane < REQUESTERS; lane++) begin
        fetch_grant[lane] <= lane_pick & (picked_lane == LANE_BITS'(lane));
      end
      select_lane <= lane_pick;
      select_host <= host_start;

      // One access for each rise of host_req
      if (host_start) begin
        host_busy <= 1'b1;
      end else if (!host_req) begin
        host_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_index <= picked_lane;
    select_addr <= lane_pick ? picked_addr : host_addr;
    select_write <= host_we;
  end

  // Memory inputs, cleared synchronously so a reset never moves them just after an edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      mem_men <= select_lane | select_host;
      mem_wen <= select_host & select_write;
      mem_ren <= select_lane | (select_host & ~select_write);
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= select_addr;
    mem_din <= host_wdata;
  end

  // Access tracking through the memory and the wrapper's register
  logic [2:0] lane_token;
  logic [2:0] host_token;
  logic [2:0] read_token;
  logic [LANE_BITS-1:0] token_index [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_token <= '0;
      host_token <= '0;
      read_token <= '0;
      code_valid <= 1'b0;
      host_done <= 1'b0;
    end else begin
      lane_token <= {lane_token[1:0], select_lane};
      host_token <= {host_token[1:0], select_host};
      read_token <= {read_token[1:0], select_lane | (select_host & ~select_write)};
      code_valid <= lane_token[2];
      host_done <= host_token[2];
    end
  end

  always_ff @(posedge clk) begin
    token_index[0] <= select_index;
    token_index[1] <= token_index[0];
    token_index[2] <= token_index[1];
    code_lane <= token_index[2];
  end

  // Fan-out register, also the host's read data
  always_ff @(posedge clk) begin
    if (read_token[2]) begin
      code_word <= mem_dout;
    end
  end

  assign host_rdata = code_word;

  assert property (@(posedge clk) disable iff (!rst_n) (fetch_grant & (fetch_grant - 1'b1)) == '0);

endmodule
