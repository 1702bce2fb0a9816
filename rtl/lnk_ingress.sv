// Link ingress

module lnk_ingress #(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         rst_pin_n,
  input  logic         scan_mode,

  // link port
  input  logic [127:0] lnk_flit,
  input  logic         lnk_valid,
  input  logic         lnk_sop,
  input  logic         lnk_eop,
  output logic [3:0]   lnk_credit,

  // core reset hold (clk_core domain level)
  input  logic         core_hold,
  output logic         hold_ack,

  // HASH_SEL copy (clk_ctl domain)
  input  logic [9:0]   hash_sel,
  input  logic         hash_toggle,

  // SRAM write port, one word per bank
  output logic [1:0]   ram_wen,
  output logic [6:0]   ram_waddr,
  output logic [127:0] ram_wdata,

  // queue state to the core side
  output logic [79:0]  commit_gray,
  output logic [79:0]  commit_slot,
  output logic [767:0] head_len,
  output logic         lnk_reset,
  input  logic [79:0]  read_gray,
  input  logic         flush_done,

  // sticky error flags: FRAME, STRAY, CREDIT
  output logic [2:0]   error_flags
);

  localparam logic [1:0] SOURCE = 2'(LINK);

  // A HASH_SEL change caught in flight by the last sample in reset has its
  // toggle reloaded by the fifth link edge after that sample (one clk_ctl
  // period and two 1,280 ps crossings, then the synchronizer and the edge
  // detect), so the link holds back its credits for six edges.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] code);
    logic [4:0] value;
    value[4] = code[4];
    for (int k = 3; k >= 0; k--) begin
      value[k] = value[k + 1] ^ code[k];
    end
    return value;
  endfunction

  function automatic logic at_most_one(input logic [4:0] bits);
    return (bits & (bits - 5'd1)) == '0;
  endfunction

  // resets and crossings
  logic                    link_rst_n;
  logic                    link_rst;
  logic                    reset_active;
  logic                    flush_seen;
  logic                    flush_complete;
  logic                    hold;
  logic                    hold_last;
  logic                    held;
  logic [2:0]              settle_count;
  logic                    blocked;
  logic                    toggle_seen;
  logic                    toggle_last;
  logic                    toggle_change;
  logic [79:0]             read_sync;
  logic                    read_clear;
  logic [15:0]             read_caught_up;
  logic                    queues_drained;

  // hash select copy
  logic [9:0]              hash_sample;
  logic [4:0]              hash_field_a;
  logic [4:0]              hash_field_b;

  // input register
  logic                    input_valid;
  logic                    input_sop;
  logic                    input_eop;
  logic [127:0]            input_flit;

  // decode
  logic [3:0]              header_length;
  logic [37:0]             address;
  logic [3:0]              header_vault;
  logic                    length_good;
  logic                    header_single;
  logic                    header_framed;
  logic                    body_last;
  logic                    body_framed;
  logic                    has_credit;
  logic                    flit_start;
  logic                    flit_body;
  logic                    flit_stray;
  logic                    header_accept;
  logic                    body_accept;
  logic                    flit_write;
  logic                    flit_tail;
  logic                    partial_drop;
  logic                    frame_error;
  logic                    credit_error;
  logic [3:0]              write_vault;
  logic [4:0]              write_base;
  logic [4:0]              write_next;

  // framing state
  logic                    in_packet;
  logic                    discard;
  logic [3:0]              packet_vault;
  logic [4:0]              packet_start;
  logic [2:0]              remaining;
  logic [2:0]              packet_length;

  // write stage
  logic                    write_commit;
  logic [3:0]              write_queue;
  logic [4:0]              write_next_slot;
  logic [2:0]              write_length;
  logic                    commit_enable;
  logic [4:0]              count_binary;
  logic [4:0]              count_next;

  // queue state
  logic [15:0][4:0]        speculative_slot;
  logic [15:0][4:0]        committed_slot;
  logic [15:0][4:0]        committed_count;
  logic [15:0][4:0]        slot_update;
  logic [15:0][4:0]        count_update;
  logic [15:0][15:0][2:0]  head_length;

  // credit window
  logic [15:0][4:0]        occupancy;
  logic [15:0]             occupancy_level;
  logic [4:0]              peak_next;
  logic [4:0]              peak_occupancy;
  logic [4:0]              outstanding;
  logic                    written;
  logic [5:0]              credits_used;
  logic [3:0]              credit_return;

  // Synchronize the link reset
  sync_reset u_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .scan_mode (scan_mode),
    .rst_n     (link_rst_n)
  );

  // The synchronizer asserts without waiting for a clock, so its output is
  // registered once to give every flop below the same first reset edge.
  always_ff @(posedge clk) begin
    link_rst <= !link_rst_n;
  end

  // Synchronize the core hold, flush handshake, hash toggle and read pointers
  sync_2ff u_hold_sync (
    .clk (clk),
    .d   (core_hold),
    .q   (hold)
  );

  sync_2ff u_flush_sync (
    .clk (clk),
    .d   (flush_done),
    .q   (flush_seen)
  );

  sync_2ff u_toggle_sync (
    .clk (clk),
    .d   (hash_toggle),
    .q   (toggle_seen)
  );

  sync_2ff #(
    .WIDTH (80)
  ) u_read_sync (
    .clk (clk),
    .d   (read_gray),
    .q   (read_sync)
  );

  assign held = link_rst | reset_active | hold;

  // Keep the link blocked for the settle time after each reset
  always_ff @(posedge clk) begin
    if (held) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign blocked = held | (settle_count != '0);

  // Extend the link reset until the core has flushed the queues
  // Wait also for every read pointer copy to reach its committed slot,
  // because flush_done can arrive ahead of the last read pointer steps and
  // the full window would then be returned over slots still in use.
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      read_caught_up[q] = read_sync[q * 5 +: 5] == to_gray(committed_slot[q]);
    end
  end

  assign queues_drained = &read_caught_up;
  assign flush_complete = lnk_reset & flush_seen & queues_drained & ~link_rst;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      reset_active <= 1'b1;
    end else if (flush_complete) begin
      reset_active <= 1'b0;
    end
  end

  // Raise lnk_reset only after flush_done of the previous flush has been
  // seen low, so that a second link reset in quick succession cannot be
  // released by the acknowledge of the first. Commits are already frozen.
  always_ff @(posedge clk) begin
    if (flush_complete) begin
      lnk_reset <= 1'b0;
    end else if ((link_rst | reset_active) & ~flush_seen) begin
      lnk_reset <= 1'b1;
    end
  end

  // Acknowledge the hold once the read pointers have come back as zero.
  // The acknowledge follows the clear by one edge, so the core's
  // synchronizers see zero counts no later than the acknowledge.
  assign read_clear = read_sync == '0;

  always_ff @(posedge clk) begin
    hold_last <= hold;
    hold_ack <= hold & hold_last & read_clear;
  end

  // Detect the HASH_SEL toggle
  always_ff @(posedge clk) begin
    toggle_last <= toggle_seen;
  end

  assign toggle_change = toggle_seen != toggle_last;

  // Sample HASH_SEL in reset and after each toggle
  // A sample taken in reset can catch a change in flight, so it reaches the
  // copy only at the end of the settle time, after that change's toggle.
  always_ff @(posedge clk) begin
    if (held || toggle_change) begin
      hash_sample <= hash_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (toggle_change) begin
      hash_field_a <= hash_sel[4:0];
      hash_field_b <= hash_sel[9:5];
    end else if (settle_count == 3'd1) begin
      hash_field_a <= hash_sample[4:0];
      hash_field_b <= hash_sample[9:5];
    end
  end

  // Register the link port
  always_ff @(posedge clk) begin
    if (blocked) begin
      input_valid <= 1'b0;
      input_sop <= 1'b0;
      input_eop <= 1'b0;
      input_flit <= '0;
    end else begin
      input_valid <= lnk_valid;
      input_sop <= lnk_sop;
      input_eop <= lnk_eop;
      input_flit <= lnk_flit;
    end
  end

  // Hash the header address
  assign header_length = input_flit[10:7];
  assign address = {4'b0000, input_flit[55:22]};
  assign header_vault = 4'(address >> hash_field_a) ^ 4'(address >> hash_field_b);

  // Check framing and credit
  // The count already holds the credits launched with this flit's sample,
  // which the host could not yet use.
  assign has_credit = outstanding > 5'(lnk_credit);
  assign length_good = header_length != 4'd0 && header_length <= 4'd5;
  assign header_single = header_length == 4'd1;
  assign header_framed = length_good & (input_eop == header_single);
  assign body_last = remaining == 3'd1;
  assign body_framed = input_eop == body_last;

  assign flit_start = input_valid & input_sop;
  assign flit_body = input_valid & ~input_sop & in_packet;
  assign flit_stray = input_valid & ~input_sop & ~in_packet & ~discard;

  assign header_accept = flit_start & header_framed & has_credit;
  assign body_accept = flit_body & body_framed & has_credit;
  assign flit_write = header_accept | body_accept;
  assign flit_tail = input_sop ? header_single : body_last;

  assign partial_drop = input_valid & in_packet & (input_sop | ~body_framed | ~has_credit);
  assign frame_error = (flit_start & (in_packet | ~header_framed)) | (flit_body & ~body_framed);
  assign credit_error = input_valid & ~has_credit;

  // Pick the slot, reusing the dropped packet's first slot when a new
  // header for the same queue arrives in the same cycle
  assign write_vault = input_sop ? header_vault : packet_vault;
  assign write_base = (partial_drop && write_vault == packet_vault) ? packet_start : speculative_slot[write_vault];
  assign write_next = write_base + 5'd1;

  // Track the packet in progress
  always_ff @(posedge clk) begin
    if (blocked) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
      packet_vault <= '0;
      packet_start <= '0;
      remaining <= '0;
      packet_length <= '0;
    end else if (flit_start) begin
      in_packet <= header_accept & ~header_single;
      discard <= ~header_accept;
      packet_vault <= header_vault;
      packet_start <= write_base;
      remaining <= header_length[2:0] - 3'd1;
      packet_length <= header_length[2:0];
    end else if (flit_body) begin
      in_packet <= body_accept & ~body_last;
      discard <= ~body_accept;
      remaining <= remaining - 3'd1;
    end
  end

  // Set sticky errors
  always_ff @(posedge clk) begin
    if (blocked) begin
      error_flags <= '0;
    end else begin
      error_flags <= error_flags | {credit_error, flit_stray, frame_error};
    end
  end

  // Step or rewind the speculative slot pointers
  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (hold) begin
        speculative_slot[q] <= '0;
      end else if (link_rst) begin
        speculative_slot[q] <= committed_slot[q];
      end else if (flit_write && write_vault == 4'(q)) begin
        speculative_slot[q] <= write_next;
      end else if (partial_drop && packet_vault == 4'(q)) begin
        speculative_slot[q] <= packet_start;
      end
    end
  end

  // Register the SRAM write and the pending commit
  always_ff @(posedge clk) begin
    if (blocked) begin
      ram_wen <= '0;
      ram_waddr <= '0;
      ram_wdata <= '0;
      write_commit <= 1'b0;
      write_queue <= '0;
      write_next_slot <= '0;
      write_length <= '0;
    end else begin
      ram_wen[0] <= flit_write & ~write_vault[3];
      ram_wen[1] <= flit_write & write_vault[3];
      ram_waddr <= {write_vault[2:0], write_base[3:0]};
      ram_wdata <= input_sop ? {input_flit[127:58], SOURCE, input_flit[55:0]} : input_flit;
      write_commit <= flit_write & flit_tail;
      write_queue <= write_vault;
      write_next_slot <= write_next;
      write_length <= input_sop ? header_length[2:0] : packet_length;
    end
  end

  // Commit at the tail's SRAM write edge, never at a link reset edge
  assign commit_enable = write_commit & ~link_rst & ~hold;
  assign count_binary = from_gray(committed_count[write_queue]);
  assign count_next = to_gray(count_binary + 5'd1);

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      slot_update[q] = committed_slot[q];
      count_update[q] = committed_count[q];
      if (hold) begin
        slot_update[q] = '0;
        count_update[q] = '0;
      end else if (commit_enable && write_queue == 4'(q)) begin
        slot_update[q] = write_next_slot;
        count_update[q] = count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    committed_slot <= slot_update;
    committed_count <= count_update;
  end

  // Store the length under the packet's count
  // Whole rows are written, because Icarus rejects a variable row index followed by an entry index.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      for (int e = 0; e < 16; e++) begin
        if (hold) begin
          head_length[q] <= '0;
        end else if (commit_enable && write_queue == 4'(q) && count_binary[3:0] == 4'(e)) begin
          head_length[q] <= (head_length[q] & ~(48'h7 << 3 * e)) | (48'(write_length) << 3 * e);
        end
      end
    end
  end

  assign commit_slot = committed_slot;
  assign commit_gray = committed_count;
  assign head_len = head_length;

  // Find the fullest queue from the synchronized read pointers
  always_comb begin
    for (int q = 0; q < 16; q++) begin
      occupancy[q] = speculative_slot[q] - from_gray(read_sync[q * 5 +: 5]);
    end
  end

  always_comb begin
    occupancy_level = '0;
    for (int q = 0; q < 16; q++) begin
      for (int k = 0; k < 16; k++) begin
        occupancy_level[k] = occupancy_level[k] | (occupancy[q] > 5'(k));
      end
    end
  end

  always_comb begin
    peak_next = '0;
    for (int k = 0; k < 15; k++) begin
      peak_next = peak_next | ({5{occupancy_level[k] & ~occupancy_level[k + 1]}} & 5'(k + 1));
    end
    peak_next = peak_next | ({5{occupancy_level[15]}} & 5'd16);
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      peak_occupancy <= 5'd16;
    end else begin
      peak_occupancy <= peak_next;
    end
  end

  // The peak is one edge old, so a write at the last edge is counted
  // against the window as if it had gone to the fullest queue.
  assign written = |ram_wen;
  assign credits_used = 6'(peak_occupancy) + 6'(outstanding) + 6'(written);

  always_comb begin
    if (credits_used >= 6'd16) begin
      credit_return = '0;
    end else if (credits_used == 6'd0) begin
      credit_return = 4'd15;
    end else begin
      credit_return = 4'(6'd16 - credits_used);
    end
  end

  // Return credits and count them outstanding
  always_ff @(posedge clk) begin
    if (blocked) begin
      outstanding <= '0;
      lnk_credit <= '0;
    end else begin
      outstanding <= outstanding - 5'(input_valid & has_credit) + 5'(credit_return);
      lnk_credit <= credit_return;
    end
  end

  // Check Gray steps, frozen queue state and the credit window
  always_ff @(posedge clk) begin
    if (!hold) begin
      assert (!(commit_enable && (reset_active || lnk_reset)));
      assert (outstanding <= 5'd16);
      for (int q = 0; q < 16; q++) begin
        assert (at_most_one(count_update[q] ^ committed_count[q]));
        assert (!lnk_reset || slot_update[q] == committed_slot[q]);
        assert (6'(outstanding) + 6'(occupancy[q]) <= 6'd16);
      end
    end
  end

endmodule
