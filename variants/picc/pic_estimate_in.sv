// Estimate link receiver and staging. Beats enter through port flops and a four-entry queue, records are decoded
// and clamped, and one pipeline register per band carries each field to the strong (S) or weak (W0 to W3) staging.
// A part takes records only while it is free, and the end-of-set beat is taken only when every part is free. A
// waiting beat stays at the head of the queue, which then fills and drops est_ready. The band registers and the
// staging banks sit behind clock gates that open only for a write, so the banks' own field gates see no clock
// between records.
module pic_estimate_in #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [63:0]         est_data,
  input  logic                est_valid,
  output logic                est_ready,

  input  logic                strong_load,
  output logic                strong_closed,
  input  logic                weak_load,
  input  logic [1:0]          weak_pass,

  output logic [LANES-1:0]    strong_valid,
  output logic [LANES*8-1:0]  strong_amplitude,
  output logic [LANES*32-1:0] strong_carrier_phase,
  output logic [LANES*32-1:0] strong_carrier_freq,
  output logic [LANES*4-1:0]  strong_code_slot,
  output logic [LANES*12-1:0] strong_code_length,
  output logic [LANES*32-1:0] strong_code_phase,
  output logic [LANES*32-1:0] strong_code_rate,

  output logic [2:0]          weak_valid,
  output logic [3*32-1:0]     weak_carrier_phase,
  output logic [3*32-1:0]     weak_carrier_freq,
  output logic [3*4-1:0]      weak_code_slot,
  output logic [3*12-1:0]     weak_code_length,
  output logic [3*32-1:0]     weak_code_phase,
  output logic [3*32-1:0]     weak_code_rate,

  output logic                range_event,
  output logic                kind_event,
  output logic [15:0]         dropped
);

  localparam int DEPTH = 4;
  localparam int CHANNELS = 12;

  // port flops
  logic [63:0] data_q;
  logic        valid_q;
  logic        ready_seen;
  logic        push;

  always_ff @(posedge clk) begin
    data_q <= est_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q <= est_valid;
      ready_seen <= est_ready;
    end
  end

  assign push = valid_q & ready_seen;

  // beat queue
  logic [63:0] queue [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        pop;
  logic [63:0] beat;
  logic [2:0]  next_count;

  assign beat = queue[head];
  assign next_count = count + 3'(push) - 3'(pop) + 3'(est_ready);

  logic queue_clk;

  pic_clock_gate u_gate_queue (
    .clk(clk),
    .enable(push),
    .scan_en(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (push) begin
      queue[tail] <= data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      est_ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
      // ready is registered, so leave room for a beat that is already on its way
      est_ready <= next_count <= 3'(DEPTH - 1);
    end
  end

  // record decode
  typedef enum logic [1:0] {
    HEADER,
    CARRIER,
    CODE
  } beat_t;

  beat_t       expect_beat;
  logic        strong_free;
  logic [3:0]  weak_free;
  logic        record_drop;
  logic        record_strong;
  logic [3:0]  record_index;
  logic [11:0] record_length;

  logic [1:0]  kind;
  logic [3:0]  index;
  logic [11:0] length;
  logic [11:0] length_clamped;
  logic [1:0]  weak_part;
  logic        drop;
  logic        part_free;
  logic        end_of_set;
  logic        take_header;

  assign kind = beat[63:62];
  assign index = beat[59:56];
  assign length = beat[43:32];
  assign weak_part = 2'(index / 4'd3);
  assign drop = (kind == 2'd3) || (kind == 2'd1 && 32'(index) >= LANES) || (kind == 2'd2 && 32'(index) >= CHANNELS);
  assign end_of_set = (kind == 2'd0);
  assign part_free = (kind == 2'd1) ? strong_free : weak_free[weak_part];

  always_comb begin
    if (length < 12'd64) begin
      length_clamped = 12'd64;
    end else if (length > 12'd2048) begin
      length_clamped = 12'd2048;
    end else if (length[5:0] != 6'd0 && length[5:0] < 6'd32) begin
      length_clamped = {length[11:6], 6'd0};
    end else begin
      length_clamped = length;
    end
  end

  // A header for a busy part, or an end of set while any part is busy, waits at the head of the queue.
  always_comb begin
    take_header = 1'b0;
    if (count != 3'd0 && expect_beat == HEADER) begin
      if (end_of_set) begin
        take_header = strong_free & (&weak_free);
      end else if (drop) begin
        take_header = 1'b1;
      end else begin
        take_header = part_free;
      end
    end
  end

  assign pop = (count != 3'd0) && ((expect_beat != HEADER) || take_header);

  // code beat clamps
  logic [31:0] phase;
  logic [31:0] rate;
  logic [31:0] phase_clamped;
  logic [31:0] rate_clamped;
  logic [10:0] last_chip;

  assign phase = beat[31:0];
  assign rate = beat[63:32];
  assign last_chip = 11'(record_length - 12'd1);
  assign rate_clamped = (rate >= 32'h0010_0000) ? 32'h000f_ffff : rate;
  assign phase_clamped = ({1'b0, phase[31:21]} >= record_length) ? {last_chip, 21'h1f_ffff} : phase;

  // band commands
  logic [3:0]  write_index;
  logic [63:0] write_data;

  always_comb begin
    write_data = beat;
    if (expect_beat == HEADER) begin
      write_data = {32'd0, 8'd0, beat[51:48], length_clamped, beat[7:0]};
    end else if (expect_beat == CODE) begin
      write_data = {rate_clamped, phase_clamped};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_beat <= HEADER;
      record_drop <= 1'b0;
      record_strong <= 1'b0;
      record_index <= 4'd0;
      record_length <= 12'd64;
      strong_free <= 1'b1;
      weak_free <= 4'hf;
      range_event <= 1'b0;
      kind_event <= 1'b0;
      dropped <= 16'd0;
    end else begin
      range_event <= 1'b0;
      kind_event <= 1'b0;
      if (strong_load) begin
        strong_free <= 1'b1;
      end
      if (weak_load) begin
        weak_free[weak_pass] <= 1'b1;
      end
      if (pop) begin
        case (expect_beat)
          HEADER: begin
            if (end_of_set) begin
              strong_free <= 1'b0;
              weak_free <= 4'h0;
            end else begin
              expect_beat <= CARRIER;
              record_drop <= drop;
              record_strong <= (kind == 2'd1);
              record_index <= index;
              record_length <= length_clamped;
              if (drop) begin
                if (dropped != 16'hffff) begin
                  dropped <= dropped + 16'd1;
                end
                kind_event <= (kind == 2'd3);
              end else begin
                range_event <= (length_clamped != length);
              end
            end
          end
          CARRIER: begin
            expect_beat <= CODE;
          end
          default: begin
            expect_beat <= HEADER;
            if (!record_drop) begin
              range_event <= (rate_clamped != rate) || (phase_clamped != phase);
            end
          end
        endcase
      end
    end
  end

  // one pipeline register per band
  logic write_strong_now;
  logic write_weak_now;

  assign write_strong_now = pop && !((expect_beat == HEADER) ? (drop || end_of_set || kind != 2'd1) : (record_drop || !record_strong));
  assign write_weak_now = pop && !((expect_beat == HEADER) ? (drop || end_of_set || kind != 2'd2) : (record_drop || record_strong));

  // Write enables are decoded before the band registers, so each staging group is enabled straight from a flop.
  logic [3*LANES-1:0]    band1_enable;
  logic [63:0]           band1_data;
  logic [3*CHANNELS-1:0] band2_enable;
  logic [63:0]           band2_data;

  assign write_index = (expect_beat == HEADER) ? index : record_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band1_enable <= '0;
      band2_enable <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        for (int f = 0; f < 3; f++) begin
          band1_enable[3 * i + f] <= write_strong_now && write_index == 4'(i) && expect_beat == beat_t'(f);
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int f = 0; f < 3; f++) begin
          band2_enable[3 * c + f] <= write_weak_now && write_index == 4'(c) && expect_beat == beat_t'(f);
        end
      end
    end
  end

  logic band1_clk;
  logic band2_clk;
  logic staging_clk;

  pic_clock_gate u_gate_band1 (
    .clk(clk),
    .enable(write_strong_now),
    .scan_en(scan_en),
    .gated_clk(band1_clk)
  );

  pic_clock_gate u_gate_band2 (
    .clk(clk),
    .enable(write_weak_now),
    .scan_en(scan_en),
    .gated_clk(band2_clk)
  );

  always_ff @(posedge band1_clk) begin
    band1_data <= write_data;
  end

  always_ff @(posedge band2_clk) begin
    band2_data <= write_data;
  end

  pic_clock_gate u_gate_staging (
    .clk(clk),
    .enable((|band1_enable) | (|band2_enable)),
    .scan_en(scan_en),
    .gated_clk(staging_clk)
  );

  // strong staging (part S)
  logic [7:0]  s_amplitude [LANES];
  logic [3:0]  s_slot [LANES];
  logic [11:0] s_length [LANES];
  logic [31:0] s_carrier_phase [LANES];
  logic [31:0] s_carrier_freq [LANES];
  logic [31:0] s_code_phase [LANES];
  logic [31:0] s_code_rate [LANES];

  always_ff @(posedge staging_clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (band1_enable[3 * i]) begin
        s_amplitude[i] <= band1_data[7:0];
        s_length[i] <= band1_data[19:8];
        s_slot[i] <= band1_data[23:20];
      end
      if (band1_enable[3 * i + 1]) begin
        s_carrier_phase[i] <= band1_data[31:0];
        s_carrier_freq[i] <= band1_data[63:32];
      end
      if (band1_enable[3 * i + 2]) begin
        s_code_phase[i] <= band1_data[31:0];
        s_code_rate[i] <= band1_data[63:32];
      end
    end
  end

  // A record counts once its code beat is in, and the valid bits clear when the part is loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strong_valid <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (strong_load) begin
          strong_valid[i] <= 1'b0;
        end else if (band1_enable[3 * i + 2]) begin
          strong_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      strong_amplitude[8*i +: 8] = s_amplitude[i];
      strong_code_slot[4*i +: 4] = s_slot[i];
      strong_code_length[12*i +: 12] = s_length[i];
      strong_carrier_phase[32*i +: 32] = s_carrier_phase[i];
      strong_carrier_freq[32*i +: 32] = s_carrier_freq[i];
      strong_code_phase[32*i +: 32] = s_code_phase[i];
      strong_code_rate[32*i +: 32] = s_code_rate[i];
    end
  end

  assign strong_closed = ~strong_free;

  // weak staging (parts W0 to W3)
  logic [3:0]          w_slot [CHANNELS];
  logic [11:0]         w_length [CHANNELS];
  logic [31:0]         w_carrier_phase [CHANNELS];
  logic [31:0]         w_carrier_freq [CHANNELS];
  logic [31:0]         w_code_phase [CHANNELS];
  logic [31:0]         w_code_rate [CHANNELS];
  logic [CHANNELS-1:0] w_valid;

  always_ff @(posedge staging_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (band2_enable[3 * c]) begin
        w_length[c] <= band2_data[19:8];
        w_slot[c] <= band2_data[23:20];
      end
      if (band2_enable[3 * c + 1]) begin
        w_carrier_phase[c] <= band2_data[31:0];
        w_carrier_freq[c] <= band2_data[63:32];
      end
      if (band2_enable[3 * c + 2]) begin
        w_code_phase[c] <= band2_data[31:0];
        w_code_rate[c] <= band2_data[63:32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (weak_load && weak_pass == 2'(c / 3)) begin
          w_valid[c] <= 1'b0;
        end else if (band2_enable[3 * c + 2]) begin
          w_valid[c] <= 1'b1;
        end
      end
    end
  end

  // the part of the pass being loaded
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      weak_valid[j] = w_valid[3 * weak_pass + j];
      weak_code_slot[4*j +: 4] = w_slot[3 * weak_pass + j];
      weak_code_length[12*j +: 12] = w_length[3 * weak_pass + j];
      weak_carrier_phase[32*j +: 32] = w_carrier_phase[3 * weak_pass + j];
      weak_carrier_freq[32*j +: 32] = w_carrier_freq[3 * weak_pass + j];
      weak_code_phase[32*j +: 32] = w_code_phase[3 * weak_pass + j];
      weak_code_rate[32*j +: 32] = w_code_rate[3 * weak_pass + j];
    end
  end

  // checks
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> (count != 3'(DEPTH) || pop));
  a_strong_write_free: assert property (@(posedge clk) disable iff (!rst_n) write_strong_now |-> strong_free);
  a_weak_write_free: assert property (@(posedge clk) disable iff (!rst_n) write_weak_now |-> weak_free[2'(record_index / 4'd3)] || expect_beat == HEADER);
  a_load_when_closed: assert property (@(posedge clk) disable iff (!rst_n) strong_load |-> !strong_free);
  a_weak_load_when_closed: assert property (@(posedge clk) disable iff (!rst_n) weak_load |-> !weak_free[weak_pass]);

endmodule
