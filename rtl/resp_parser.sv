// ---------------------------------------------------------------
// resp_parser.sv: configuration parser and response loader
// ---------------------------------------------------------------

module resp_parser (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [31:0] s_resp_tdata,
  input  logic        s_resp_tvalid,
  output logic        s_resp_tready,
  input  logic        s_resp_tlast,
  input  logic        solver_busy,
  input  logic        field_start,
  input  logic        config_discard,
  output logic        config_valid,
  output logic        config_ready,
  output logic        config_stale,
  output logic [7:0]  config_number,
  output logic [31:0] config_sigma2,
  output logic [15:0] config_mask,
  output logic [3:0]  config_cap,
  output logic [5:0]  config_out_scale,
  output logic [15:0] loaded_resp_or,
  output logic [21:0] loaded_resp_sum,
  output logic [3:0]  bank_write,
  output logic [7:0]  bank_addr,
  output logic [31:0] bank_data,
  output logic        resp_error
);

  localparam logic [7:0] TYPE_NULL      = 8'h00;
  localparam logic [7:0] TYPE_CONFIG    = 8'h01;
  localparam logic [7:0] TYPE_RESPONSES = 8'h02;
  localparam logic [5:0] LAST_TAP_SLOT  = 6'd61;

  typedef enum logic [2:0] {
    DROP,
    HEADER,
    CONFIG_0,
    CONFIG_1,
    RESPONSES
  } parse_state_t;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value ^ {16{value[15]}};
  endfunction

  function automatic logic [4:0] popcount(input logic [15:0] mask);
    logic [4:0] total;
    total = '0;
    for (int k = 0; k < 16; k++) begin
      total = total + {4'd0, mask[k]};
    end
    return total;
  endfunction

  // Front end
  logic         transfer;
  logic         at_header;
  logic         header_transfer;
  logic         hold_config;
  logic         hold_config_next;
  logic         hold_resp;
  logic         hold_resp_next;
  logic         word_valid;
  logic [31:0]  word;
  logic         word_last;

  // Parser
  parse_state_t state;
  parse_state_t state_next;
  logic [7:0]   word_type;
  logic [11:0]  word_length;
  logic         response_wanted;
  logic         config_good;
  logic         final_word;
  logic         accept_header;
  logic         store_sigma2;
  logic         store_config;
  logic         write_word;
  logic         complete;
  logic         packet_error;
  logic         config_valid_next;
  logic         config_header;
  logic         stale_header;

  // Configuration and response set
  logic         config_new;
  logic         config_got;
  logic [9:0]   resp_length;
  logic         resp_valid;
  logic [15:0]  loaded_mask;
  logic [9:0]   remaining;
  logic [5:0]   slot;
  logic [3:0]   rank;
  logic [7:0]   base;
  logic [4:0]   code_count;

  logic         control_clock;
  logic         word_clock;
  logic         sigma2_clock;
  logic         number_clock;
  logic [7:0]   header_number;
  logic         config_clock;
  logic         set_clock;
  logic         write_clock;

  // Tap weight sums
  logic         weight_valid;
  logic         weight_first;
  logic         weight_last;
  logic [16:0]  tap_weight;
  logic [21:0]  rank_sum;
  logic         sum_done;
  logic         weight_clock;
  logic         rank_clock;
  logic         sum_clock;

  // ---------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------

  // Packets are delimited by TLAST alone, so the header position is known
  // at the port and tready can fall right after a header that must wait.
  assign transfer          = s_resp_tvalid & s_resp_tready;
  assign header_transfer   = transfer & at_header & ~s_resp_tlast;
  assign config_valid_next = (config_valid & ~field_start & ~config_discard) | store_config;
  assign hold_config_next  = (hold_config | (header_transfer & (s_resp_tdata[31:24] == TYPE_CONFIG))) & config_valid_next;
  assign hold_resp_next    = (hold_resp | (header_transfer & (s_resp_tdata[31:24] == TYPE_RESPONSES))) & solver_busy;

  clock_gate u_word_gate (
    .clk         (clk_core),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word      <= s_resp_tdata;
    word_last <= s_resp_tlast;
  end

  // ---------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------

  assign word_type       = word[31:24];
  assign word_length     = word[11:0];
  assign response_wanted = config_valid & config_new & ~config_got & ~config_stale & (word_length == {2'd0, resp_length});
  assign config_good     = (word[19:16] != '0) & (word[15:0] != '0) & (word[20] | (resp_valid & (loaded_mask == word[15:0])));
  assign final_word      = remaining == '0;

  always_comb begin
    state_next    = state;
    packet_error  = 1'b0;
    accept_header = 1'b0;
    store_sigma2  = 1'b0;
    store_config  = 1'b0;
    write_word    = 1'b0;
    complete      = 1'b0;
    if (word_valid) begin
      case (state)
        HEADER: begin
          if (word_type == TYPE_NULL) begin
            packet_error = (word_length != '0) | ~word_last;
            state_next   = word_last ? HEADER : DROP;
          end else if (word_type == TYPE_CONFIG) begin
            packet_error = word_last | (word_length != 12'd2);
            state_next   = word_last ? HEADER : (word_length == 12'd2 ? CONFIG_0 : DROP);
          end else if (word_type == TYPE_RESPONSES) begin
            accept_header = response_wanted;
            packet_error  = ~response_wanted | word_last;
            state_next    = word_last ? HEADER : (response_wanted ? RESPONSES : DROP);
          end else begin
            packet_error = 1'b1;
            state_next   = word_last ? HEADER : DROP;
          end
        end
        CONFIG_0: begin
          store_sigma2 = 1'b1;
          packet_error = word_last;
          state_next   = word_last ? HEADER : CONFIG_1;
        end
        CONFIG_1: begin
          store_config = word_last & config_good;
          packet_error = ~word_last | ~config_good;
          state_next   = word_last ? HEADER : DROP;
        end
        RESPONSES: begin
          write_word   = 1'b1;
          complete     = word_last & final_word;
          packet_error = word_last ^ final_word;
          state_next   = word_last ? HEADER : (final_word ? DROP : RESPONSES);
        end
        default: begin
          state_next = word_last ? HEADER : DROP;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------

  // The stream may wait for many cycles with a header word held at the
  // port, so the control registers load only with a transfer, a word in
  // the pipeline, or a change of the holds and of tready.
  clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (transfer | word_valid | weight_valid | sum_done | resp_error | (bank_write != '0)
                  | (hold_config ^ hold_config_next) | (hold_resp ^ hold_resp_next)
                  | (s_resp_tready ^ (~hold_config_next & ~hold_resp_next)) | (config_valid ^ config_valid_next)),
    .test_enable (test_enable),
    .gated_clock (control_clock)
  );

  // Out of reset the stream is dropped up to its next TLAST
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      s_resp_tready <= 1'b0;
      at_header     <= 1'b0;
      hold_config   <= 1'b0;
      hold_resp     <= 1'b0;
      word_valid    <= 1'b0;
      state         <= DROP;
      config_valid  <= 1'b0;
      config_stale  <= 1'b0;
      config_got    <= 1'b0;
      resp_valid    <= 1'b0;
      bank_write    <= '0;
      resp_error    <= 1'b0;
      weight_valid  <= 1'b0;
      sum_done      <= 1'b0;
    end else begin
      s_resp_tready <= ~hold_config_next & ~hold_resp_next;
      hold_config   <= hold_config_next;
      hold_resp     <= hold_resp_next;
      word_valid    <= transfer;
      weight_valid  <= write_word;
      sum_done      <= weight_valid & weight_last & ~accept_header;
      state         <= state_next;
      config_valid  <= config_valid_next;
      config_stale  <= (config_stale | stale_header) & config_valid_next;
      resp_error    <= packet_error;
      if (transfer) begin
        at_header <= s_resp_tlast;
      end
      if (store_config) begin
        config_got <= 1'b0;
      end else if (complete) begin
        config_got <= 1'b1;
      end
      if (accept_header) begin
        resp_valid <= 1'b0;
      end else if (complete) begin
        resp_valid <= 1'b1;
      end
      for (int b = 0; b < 4; b++) begin
        bank_write[b] <= write_word & (rank[1:0] == 2'(b));
      end
    end
  end

  // A field waits until the tap weight sums of its responses are complete
  assign config_ready = (~config_new | config_got) & ~weight_valid & ~sum_done;

  // ---------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------

  clock_gate u_sigma2_gate (
    .clk         (clk_core),
    .enable      (store_sigma2),
    .test_enable (test_enable),
    .gated_clock (sigma2_clock)
  );

  always_ff @(posedge sigma2_clock) begin
    config_sigma2 <= word;
  end

  // The header may be decoded while the previous configuration still waits
  assign config_header = word_valid & (state == HEADER) & (word_type == TYPE_CONFIG);

  // A configuration header, good or bad, gives up a waiting configuration
  // that still lacks its responses, because their packet can no longer come
  // ahead of the held header and the stream would stop for good.
  assign stale_header  = config_header & config_valid & config_new & ~config_got;

  clock_gate u_number_gate (
    .clk         (clk_core),
    .enable      (config_header),
    .test_enable (test_enable),
    .gated_clock (number_clock)
  );

  always_ff @(posedge number_clock) begin
    header_number <= word[23:16];
  end

  assign code_count = popcount(word[15:0]);

  clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (store_config),
    .test_enable (test_enable),
    .gated_clock (config_clock)
  );

  // Response packet length 62 n, taken modulo 1024 (n = 16 gives 992)
  always_ff @(posedge config_clock) begin
    config_number    <= header_number;
    config_mask      <= word[15:0];
    config_cap       <= word[19:16];
    config_new       <= word[20];
    config_out_scale <= word[29:24];
    resp_length      <= {code_count[3:0], 6'd0} - {4'd0, code_count, 1'b0};
  end

  // ---------------------------------------------------------------
  // Response loader
  // ---------------------------------------------------------------

  clock_gate u_set_gate (
    .clk         (clk_core),
    .enable      (accept_header | write_word),
    .test_enable (test_enable),
    .gated_clock (set_clock)
  );

  // Rank r goes to bank r mod 4, word 62 (r div 4) + slot
  always_ff @(posedge set_clock) begin
    if (accept_header) begin
      loaded_mask    <= config_mask;
      loaded_resp_or <= '0;
      remaining      <= resp_length - 10'd1;
      slot           <= '0;
      rank           <= '0;
      base           <= '0;
    end else begin
      loaded_resp_or <= loaded_resp_or | magnitude(word[15:0]) | magnitude(word[31:16]);
      remaining      <= remaining - 10'd1;
      if (slot == LAST_TAP_SLOT) begin
        slot <= '0;
        rank <= rank + 4'd1;
        if (rank[1:0] == 2'd3) begin
          base <= base + 8'd62;
        end
      end else begin
        slot <= slot + 6'd1;
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (write_word),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    bank_addr <= base + {2'd0, slot};
    bank_data <= word;
  end

  // ---------------------------------------------------------------
  // Tap weight sums, largest over the ranks
  // ---------------------------------------------------------------

  clock_gate u_weight_gate (
    .clk         (clk_core),
    .enable      (write_word),
    .test_enable (test_enable),
    .gated_clock (weight_clock)
  );

  // Weight mag1(I) + mag1(Q) + 2, at most 65,536
  always_ff @(posedge weight_clock) begin
    tap_weight   <= {1'b0, magnitude(word[15:0])} + {1'b0, magnitude(word[31:16])} + 17'd2;
    weight_first <= slot == '0;
    weight_last  <= slot == LAST_TAP_SLOT;
  end

  clock_gate u_rank_gate (
    .clk         (clk_core),
    .enable      (weight_valid),
    .test_enable (test_enable),
    .gated_clock (rank_clock)
  );

  always_ff @(posedge rank_clock) begin
    rank_sum <= (weight_first ? '0 : rank_sum) + {5'd0, tap_weight};
  end

  // A new header clears the largest sum. A sum still in the pipeline from a
  // packet that ended early is dropped, so that it cannot reach the new set.
  clock_gate u_sum_gate (
    .clk         (clk_core),
    .enable      (accept_header | (sum_done & (rank_sum > loaded_resp_sum))),
    .test_enable (test_enable),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    loaded_resp_sum <= accept_header ? '0 : rank_sum;
  end

  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      assert (!store_sigma2 || !config_valid);
      assert (!write_word || !solver_busy);
      assert (!config_discard || (config_valid && (config_ready || config_stale) && !field_start));
      assert (!config_stale || (config_valid && config_new && !config_got));
    end
  end

endmodule
