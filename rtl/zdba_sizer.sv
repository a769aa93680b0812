// Grant sizer and request queue

module zdba_sizer
  import zdba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // stage 6 values from the intake
  input  logic [19:0]  stage5_bytes,
  input  logic [2:0]   stage5_mode,
  input  logic [12:0]  stage5_overhead,

  // sizing request from the intake
  input  logic         sz_valid,
  input  logic [10:0]  sz_llid,
  input  logic [19:0]  sz_bytes,
  input  logic [2:0]   sz_mode,
  input  logic [15:0]  sz_rtt,
  input  logic         sz_assured,
  input  logic [31:0]  sz_timestamp,

  // request queue head
  output logic         req_valid,
  output search_req_t  req,
  input  logic         req_ready,
  output logic [3:0]   queue_count,

  output logic         clipped
);

  // RS(255,223) at 10G, LDPC with 1824 information bytes otherwise
  localparam int K_10G = 223;
  localparam int K_LDPC = 1824;
  localparam int N_MAX = 63;

  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;

  // stage 7: count codewords

  // Compare the grant with each multiple of K up to the saturation instead of multiplying by a
  // reciprocal. The count n = min(ceil(G / K), 63) is the number of multiples below G, and it is
  // registered one-hot, so stage 8 reads its tables without a decoder.
  logic [N_MAX-1:0] above_10g;
  logic [N_MAX-1:0] above_ldpc;
  logic [N_MAX-1:0] above;
  logic [N_MAX:0]   count_hot;
  logic [N_MAX:0]   codeword_hot;
  logic [8:0]       overhead;
  logic             overhead_over;
  logic [8:0]       headroom;

  for (genvar j = 0; j < N_MAX; j++) begin : g_multiple
    assign above_10g[j] = stage5_bytes > 20'(j * K_10G);
    assign above_ldpc[j] = stage5_bytes > 20'(j * K_LDPC);
  end

  assign above = stage5_mode == MODE_10G_CH0 ? above_10g : above_ldpc;

  // mark the last multiple below the grant
  assign count_hot[0] = !above[0];
  for (genvar n = 1; n < N_MAX; n++) begin : g_count
    assign count_hot[n] = above[n - 1] && !above[n];
  end
  assign count_hot[N_MAX] = above[N_MAX - 1];

  // Keep the room left under the longest burst, so stage 8 compares in parallel with its sum.
  always_ff @(posedge clk) begin
    codeword_hot <= count_hot;
    overhead <= stage5_overhead[8:0];
    overhead_over <= stage5_overhead > 13'(MAX_LEN_TQ);
    headroom <= 9'(MAX_LEN_TQ) - stage5_overhead[8:0];
  end

  // stage 8: add up the burst length

  logic [5:0]  codewords;
  logic [8:0]  data_10g;
  logic [8:0]  data_single;
  logic [8:0]  data_bonded;
  logic        over_10g;
  logic        over_single;
  logic        over_bonded;
  logic [8:0]  data_tq;
  logic        data_over;
  logic [8:0]  length_sum;
  logic        length_clip;
  logic [1:0]  rate;
  search_req_t sized;

  // build the data TQ tables, ceil(n * line bytes / line bytes per TQ)
  function automatic logic [11:0] burst_tq(input int n, input int line_bytes, input int per_tq);
    return 12'((n * line_bytes + per_tq - 1) / per_tq);
  endfunction

  logic [11:0] table_10g [64];
  logic [11:0] table_single [64];
  logic [11:0] table_bonded [64];

  for (genvar n = 0; n < 64; n++) begin : g_table
    assign table_10g[n] = burst_tq(n, 255, 20);
    assign table_single[n] = burst_tq(n, 2160, 50);
    assign table_bonded[n] = burst_tq(n, 2160, 100);
  end

  // Read the tables by the one-hot count. A burst that alone passes 448 TQ only raises its over flag.
  always_comb begin
    codewords = '0;
    data_10g = '0;
    data_single = '0;
    data_bonded = '0;
    over_10g = 1'b0;
    over_single = 1'b0;
    over_bonded = 1'b0;
    for (int n = 0; n <= N_MAX; n++) begin
      codewords = codewords | (6'(n) & {6{codeword_hot[n]}});
      if (table_10g[n] > 12'(MAX_LEN_TQ)) begin
        over_10g = over_10g | codeword_hot[n];
      end else begin
        data_10g = data_10g | (table_10g[n][8:0] & {9{codeword_hot[n]}});
      end
      if (table_single[n] > 12'(MAX_LEN_TQ)) begin
        over_single = over_single | codeword_hot[n];
      end else begin
        data_single = data_single | (table_single[n][8:0] & {9{codeword_hot[n]}});
      end
      if (table_bonded[n] > 12'(MAX_LEN_TQ)) begin
        over_bonded = over_bonded | codeword_hot[n];
      end else begin
        data_bonded = data_bonded | (table_bonded[n][8:0] & {9{codeword_hot[n]}});
      end
    end
  end

  always_comb begin
    case (sz_mode)
      MODE_10G_CH0: begin
        data_tq = data_10g;
        data_over = over_10g;
      end
      MODE_50G_BONDED: begin
        data_tq = data_bonded;
        data_over = over_bonded;
      end
      default: begin
        data_tq = data_single;
        data_over = over_single;
      end
    endcase
  end

  assign length_sum = data_tq + overhead;
  assign length_clip = overhead_over || data_over || data_tq > headroom;

  always_comb begin
    case (sz_mode)
      MODE_10G_CH0: rate = 2'd0;
      MODE_25G_CH0: rate = 2'd1;
      MODE_50G_BONDED: rate = 2'd3;
      default: rate = 2'd2;
    endcase
  end

  always_comb begin
    sized.llid = sz_llid;
    sized.length = length_clip ? 9'(MAX_LEN_TQ) : length_sum;
    sized.mode = sz_mode;
    sized.rtt = sz_rtt;
    sized.payload.timestamp = sz_timestamp;
    sized.payload.codewords = 12'(codewords);
    sized.payload.bytes = sz_bytes;
    sized.payload.rate = rate;
    sized.payload.assured = sz_assured;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clipped <= 1'b0;
    end else begin
      clipped <= sz_valid && length_clip;
    end
  end

  // queue requests behind the head register

  search_req_t store [STORE_DEPTH];
  logic [2:0]  read_ptr;
  logic [2:0]  write_ptr;
  logic [2:0]  stored;
  logic        pop;
  logic        head_free;
  logic        head_from_store;
  logic        head_from_input;
  logic        push_store;
  logic [2:0]  stored_next;

  assign pop = req_valid && req_ready;
  assign head_free = !req_valid || pop;
  assign head_from_store = head_free && stored != '0;
  assign head_from_input = head_free && stored == '0 && sz_valid;
  assign push_store = sz_valid && !head_from_input;

  assign stored_next = stored + {2'd0, push_store} - {2'd0, head_from_store};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (head_free) begin
      req_valid <= head_from_store || head_from_input;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_store) begin
      req <= store[read_ptr];
    end else if (head_from_input) begin
      req <= sized;
    end
  end

  always_ff @(posedge clk) begin
    if (push_store) begin
      store[write_ptr] <= sized;
    end
  end

  // advance the ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      stored <= '0;
      queue_count <= '0;
    end else begin
      if (head_from_store) begin
        read_ptr <= read_ptr == 3'(STORE_DEPTH - 1) ? 3'd0 : read_ptr + 3'd1;
      end
      if (push_store) begin
        write_ptr <= write_ptr == 3'(STORE_DEPTH - 1) ? 3'd0 : write_ptr + 3'd1;
      end
      stored <= stored_next;
      queue_count <= {1'b0, stored_next} + {3'd0, head_from_store || head_from_input || (req_valid && !pop)};
    end
  end

endmodule
