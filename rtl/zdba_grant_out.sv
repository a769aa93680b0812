// Grant word and output FIFO

module zdba_grant_out
  import zdba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // search result
  input  logic         res_valid,
  input  search_res_t  res,
  output logic [2:0]   grant_free,

  // grant port
  output logic         gnt_valid,
  input  logic         gnt_ready,
  output logic [127:0] gnt_data,

  output logic         cnt_grant
);

  localparam int DEPTH = 4;
  localparam int STORE_DEPTH = DEPTH - 1;

  // build the grant word
  grant_t grant;
  logic   push;

  assign push = res_valid && res.found;

  always_comb begin
    grant.timestamp = res.request.payload.timestamp;
    grant.codewords = res.request.payload.codewords;
    grant.bytes = res.request.payload.bytes;
    grant.length = 16'(res.request.length);
    grant.start = res.arrival - 32'(res.request.rtt);
    grant.rate = res.request.payload.rate;
    grant.assured = res.request.payload.assured;
    grant.channels = res.channels;
    grant.llid = res.request.llid;
  end

  // FIFO: output register and store
  grant_t     store [STORE_DEPTH];
  logic [1:0] read_ptr;
  logic [1:0] write_ptr;
  logic [1:0] stored;
  logic [1:0] stored_next;
  logic       pop;
  logic       head_free;
  logic       head_from_store;
  logic       head_from_input;
  logic       push_store;
  logic       head_valid_next;

  assign pop = gnt_valid && gnt_ready;
  assign head_free = !gnt_valid || pop;
  assign head_from_store = head_free && stored != '0;
  assign head_from_input = head_free && stored == '0 && push;
  assign push_store = push && !head_from_input;
  assign head_valid_next = head_from_store || head_from_input || (gnt_valid && !pop);

  assign stored_next = stored + {1'b0, push_store} - {1'b0, head_from_store};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
    end else begin
      gnt_valid <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_store) begin
      gnt_data <= store[read_ptr];
    end else if (head_from_input) begin
      gnt_data <= grant;
    end
  end

  // Every push writes the slot at the write pointer, which is free whenever a push can
  // come, so the store's enables do not wait for gnt_ready. Only the pointer decides
  // whether the slot was taken.
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= grant;
    end
  end

  // advance the ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      stored <= '0;
      grant_free <= 3'(DEPTH);
      cnt_grant <= 1'b0;
    end else begin
      if (head_from_store) begin
        read_ptr <= read_ptr == 2'(STORE_DEPTH - 1) ? 2'd0 : read_ptr + 2'd1;
      end
      if (push_store) begin
        write_ptr <= write_ptr == 2'(STORE_DEPTH - 1) ? 2'd0 : write_ptr + 2'd1;
      end
      stored <= stored_next;
      grant_free <= 3'(DEPTH) - {1'b0, stored_next} - {2'd0, head_valid_next};
      cnt_grant <= pop;
    end
  end

endmodule
