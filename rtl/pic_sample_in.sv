// Sample link receiver and raw buffer port. Each word goes from the port into flops and is written to the raw
// buffer being filled, block k into buffer k mod 2. smp_ready is registered, so it is computed a cycle ahead from
// the words already counted and the one that may still arrive. The input flops of both raw buffers are kept here,
// and the canceller's registered reads are merged into the buffer that it holds.
module pic_sample_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_ready,

  input  logic [1:0]  raw_free,
  output logic        fill_done,
  output logic        fill_buffer,

  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [7:0]  read_addr,

  output logic        raw0_men,
  output logic        raw0_wen,
  output logic        raw0_ren,
  output logic [7:0]  raw0_addr,
  output logic [31:0] raw0_din,
  output logic        raw1_men,
  output logic        raw1_wen,
  output logic        raw1_ren,
  output logic [7:0]  raw1_addr,
  output logic [31:0] raw1_din
);

  // port flops
  logic [31:0] data_q;
  logic        valid_q;
  logic        ready_seen;

  always_ff @(posedge clk) begin
    data_q <= smp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q <= smp_valid;
      ready_seen <= smp_ready;
    end
  end

  // word count and buffer select
  logic       taken;
  logic [7:0] count;
  logic       fill_sel;
  logic [9:0] pending;

  assign taken = valid_q & ready_seen;
  assign pending = {2'b00, count} + {9'd0, taken} + {9'd0, smp_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd0;
      fill_sel <= 1'b0;
      fill_done <= 1'b0;
      fill_buffer <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      if (taken) begin
        count <= count + 8'd1;
        if (count == 8'd255) begin
          fill_sel <= ~fill_sel;
          fill_done <= 1'b1;
          fill_buffer <= fill_sel;
        end
      end
      smp_ready <= raw_free[fill_sel] & (pending < 10'd256);
    end
  end

  // raw buffer inputs
  logic write0;
  logic write1;
  logic read0;
  logic read1;

  assign write0 = taken & ~fill_sel;
  assign write1 = taken & fill_sel;
  assign read0 = read_valid & ~read_buffer;
  assign read1 = read_valid & read_buffer;

  // Macro enables are cleared at the clock edge, so that a reset never moves them just after one. The clear comes
  // from a local flop that the reset sets, which keeps the reset tree off their data path.
  logic macro_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_clear <= 1'b1;
    end else begin
      macro_clear <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_clear) begin
      raw0_men <= 1'b0;
      raw0_wen <= 1'b0;
      raw0_ren <= 1'b0;
      raw1_men <= 1'b0;
      raw1_wen <= 1'b0;
      raw1_ren <= 1'b0;
    end else begin
      raw0_men <= write0 | read0;
      raw0_wen <= write0;
      raw0_ren <= read0 & ~write0;
      raw1_men <= write1 | read1;
      raw1_wen <= write1;
      raw1_ren <= read1 & ~write1;
    end
  end

  always_ff @(posedge clk) begin
    raw0_addr <= write0 ? count : read_addr;
    raw1_addr <= write1 ? count : read_addr;
    raw0_din <= data_q;
    raw1_din <= data_q;
  end

  // checks
  a_no_write_read_clash: assert property (@(posedge clk) disable iff (!rst_n) !(write0 && read0) && !(write1 && read1));
  a_fill_only_free: assert property (@(posedge clk) disable iff (!rst_n) taken |-> raw_free[fill_sel]);

endmodule
