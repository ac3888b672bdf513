// Two-word code window of a lane: the word that holds the lane's anchor phase
// and the word after it, modulo the words of the code. Each time the phase
// enters the second word the window shifts and fetches the word after that.
// The words sit behind a gate that opens on a load, a shift or a return, and
// the fetch tracking on the free-running clock, so that reads still in flight
// when the lane is reloaded or gated are seen to return and are dropped.
module pic_code_window #(
  parameter int LANE_ID = 0,
  parameter int LANE_BITS = 3
) (
  input  logic                 clk,
  input  logic                 lane_clk,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic                 load,
  input  logic                 enable_in,
  input  logic                 active,
  input  logic [3:0]           code_slot_in,
  input  logic [4:0]           start_word_in,
  input  logic [3:0]           slot,
  input  logic [4:0]           last_word,
  input  logic [4:0]           phase_word,
  input  logic                 fetch_grant,
  input  logic                 code_valid,
  input  logic [LANE_BITS-1:0] code_lane,
  input  logic [63:0]          code_word,
  output logic                 ready,
  output logic                 fetch_req,
  output logic [8:0]           fetch_addr,
  output logic [4:0]           current_index,
  output logic [4:0]           next_index,
  output logic [63:0]          current_word,
  output logic [63:0]          next_word,
  output logic                 current_valid,
  output logic                 next_valid
);

  localparam logic [LANE_BITS-1:0] OWN_LANE = LANE_BITS'(LANE_ID);

  logic active_next;
  logic shift;
  logic returned;
  logic accept;
  logic accept_current;
  logic accept_next;
  logic current_pending;
  logic next_pending;
  logic [1:0] stale;
  logic request_free;
  logic issue_current;
  logic issue_next;
  logic issue;
  logic current_valid_next;
  logic next_valid_next;

  assign active_next = load ? enable_in : active;
  assign next_index = (current_index == last_word) ? 5'd0 : current_index + 5'd1;
  assign shift = active & current_valid & next_valid & (phase_word != current_index);
  assign returned = code_valid & (code_lane == OWN_LANE);
  assign accept = returned & (stale == 2'd0);

  // Words return in the order of their fetches and the current word is
  // always asked for first, so a word that arrives while the current one is
  // missing is the current one.
  assign accept_current = accept & ~current_valid;
  assign accept_next = accept & current_valid;

  // The first fetch goes out with the load, addressed from the record, and
  // the second in the grant cycle of the first, without waiting for its word.
  assign request_free = ~fetch_req | fetch_grant;
  assign issue_current = request_free
                       & (load ? enable_in : active & ~current_valid & ~current_pending);
  assign issue_next = active & ~load & request_free & ~next_valid & ~next_pending
                    & (current_valid | current_pending);
  assign issue = issue_current | issue_next;

  // Words on the gated clock
  // The word registers take a clock edge only when they change, which includes
  // the returns of the first two words before the lane's first advance.
  logic words_clk;

  pic_clock_gate u_gate_words (
    .clk(lane_clk),
    .enable(load | shift | accept),
    .scan_en(scan_en),
    .gated_clk(words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (load) begin
      current_index <= start_word_in;
    end else if (shift) begin
      current_index <= next_index;
      current_word <= next_word;
    end

    if (accept_current) begin
      current_word <= code_word;
    end

    if (accept_next) begin
      next_word <= code_word;
    end
  end

  always_comb begin
    current_valid_next = current_valid;
    next_valid_next = next_valid;

    if (load) begin
      current_valid_next = 1'b0;
      next_valid_next = 1'b0;
    end else begin
      if (shift) begin
        next_valid_next = 1'b0;
      end

      if (accept_current) begin
        current_valid_next = 1'b1;
      end

      if (accept_next) begin
        next_valid_next = 1'b1;
      end
    end
  end

  // Fetch tracking on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      ready <= 1'b1;
      fetch_req <= 1'b0;
      current_pending <= 1'b0;
      next_pending <= 1'b0;
      stale <= 2'd0;
    end else begin
      current_valid <= current_valid_next;
      next_valid <= next_valid_next;
      ready <= ~active_next | (current_valid_next & next_valid_next);

      if (issue) begin
        fetch_req <= 1'b1;
      end else if (fetch_grant) begin
        fetch_req <= 1'b0;
      end

      if (load) begin
        current_pending <= issue_current;
        next_pending <= 1'b0;
        stale <= stale + 2'(current_pending) + 2'(next_pending) - 2'(returned);
      end else begin
        if (issue_current) begin
          current_pending <= 1'b1;
        end else if (accept_current) begin
          current_pending <= 1'b0;
        end
        if (issue_next) begin
          next_pending <= 1'b1;
        end else if (accept_next) begin
          next_pending <= 1'b0;
        end
        if (returned && stale != 2'd0) begin
          stale <= stale - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (load) begin
        fetch_addr <= {code_slot_in, start_word_in};
      end else begin
        fetch_addr <= {slot, issue_current ? current_index : next_index};
      end
    end
  end

  // A returned word always answers a fetch, and a kept word the one asked for
  assert property (@(posedge clk) disable iff (!rst_n)
    !returned | (stale != 2'd0) | current_pending | next_pending);

  // A word is taken only by an enabled lane or at its load
  assert property (@(posedge clk) disable iff (!rst_n)
    !accept | active | load);

  assert property (@(posedge clk) disable iff (!rst_n)
    !accept | (current_valid ? next_pending : current_pending));

  // The count of words to drop never overflows
  assert property (@(posedge clk) disable iff (!rst_n)
    !load | (3'(stale) + 3'(current_pending) + 3'(next_pending) <= 3'd3));

endmodule
