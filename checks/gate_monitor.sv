// Clock-gate activity per block, bound into the design beside a testbench that is not changed
package gate_monitor_pkg;

  string gate_paths[$];
  longint open_edges[$];
  longint unknown_edges[$];
  bit counting;

  function automatic int add_gate(input string path);
    gate_paths.push_back(path);
    open_edges.push_back(0);
    unknown_edges.push_back(0);
    return gate_paths.size() - 1;
  endfunction

endpackage

// Rising edges of one gate's output
module gate_monitor_probe (
  input logic gated_clk
);

  int gate;

  initial gate = gate_monitor_pkg::add_gate($sformatf("%m"));

  always @(posedge gated_clk) begin
    if (gate_monitor_pkg::counting) begin
      if (gated_clk === 1'b1) begin
        gate_monitor_pkg::open_edges[gate]++;
      end else begin
        gate_monitor_pkg::unknown_edges[gate]++;
      end
    end
  end

endmodule

// Blocks of the run, by two marks of the block controller: cancel_start begins a cancellation block and
// corr_start a correlation block. Before its first mark each kind has a lead-in from the end of reset,
// and its last block runs to the end of the run. An edge belongs to the cycle that it ends, so a block's
// count starts with the edge that takes the load.
module gate_monitor (
  input logic clk,
  input logic reset_n,
  input logic cancel_start,
  input logic corr_start
);

  localparam int KINDS = 2;
  localparam string KIND_NAMES[KINDS] = '{"cancel", "corr"};

  int resets;
  int unknown_marks;
  logic [KINDS-1:0] marks;
  longint cycles[KINDS];
  longint period_cycles[KINDS][$];
  longint period_open[KINDS][$];
  longint base[KINDS][$];

  function automatic void close_period(input int kind);
    int gates;
    gates = gate_monitor_pkg::gate_paths.size();
    period_cycles[kind].push_back(cycles[kind]);
    for (int gate = 0; gate < gates; gate++) begin
      period_open[kind].push_back(gate_monitor_pkg::open_edges[gate] - base[kind][gate]);
      base[kind][gate] = gate_monitor_pkg::open_edges[gate];
    end
    cycles[kind] = 0;
  endfunction

  // Sampled at the falling edge, where no gate output rises
  always @(negedge clk) begin
    marks = {corr_start, cancel_start};
    if (!gate_monitor_pkg::counting && resets == 0 && reset_n === 1'b1) begin
      gate_monitor_pkg::counting = 1'b1;
      for (int kind = 0; kind < KINDS; kind++) begin
        cycles[kind] = 0;
        foreach (gate_monitor_pkg::open_edges[gate]) begin
          base[kind].push_back(gate_monitor_pkg::open_edges[gate]);
        end
      end
    end else if (gate_monitor_pkg::counting && reset_n !== 1'b1) begin
      resets++;
    end

    if (gate_monitor_pkg::counting) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        if (marks[kind] === 1'b1) begin
          close_period(kind);
        end else if (marks[kind] !== 1'b0) begin
          unknown_marks++;
        end
        cycles[kind]++;
      end
    end
  end

  final begin
    int gates;
    gates = gate_monitor_pkg::gate_paths.size();
    $display("gate_monitor: top %m");
    $display("gate_monitor: gates %0d resets %0d unknown_marks %0d", gates, resets, unknown_marks);
    for (int gate = 0; gate < gates; gate++) begin
      $display("gate_monitor: gate %0d %s unknown %0d", gate, gate_monitor_pkg::gate_paths[gate],
               gate_monitor_pkg::unknown_edges[gate]);
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      if (gate_monitor_pkg::counting) begin
        close_period(kind);
      end
      for (int period = 0; period < period_cycles[kind].size(); period++) begin
        $display("gate_monitor: period %s %0d cycles %0d", KIND_NAMES[kind], period, period_cycles[kind][period]);
        for (int gate = 0; gate < gates; gate++) begin
          $display("gate_monitor: open %s %0d %0d %0d", KIND_NAMES[kind], period, gate,
                   period_open[kind][period * gates + gate]);
        end
      end
    end
    $display("gate_monitor: end");
  end

endmodule

bind pic_clock_gate gate_monitor_probe u_gate_monitor_probe (
  .gated_clk(gated_clk)
);

bind pic gate_monitor u_gate_monitor (
  .clk(clk),
  .reset_n(reset_n),
  .cancel_start(cancel_start),
  .corr_start(corr_start)
);
