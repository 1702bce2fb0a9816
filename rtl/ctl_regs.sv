// Control registers

module ctl_regs (
  input  logic              clk,
  input  logic              rst_pin_n,
  input  logic              scan_mode,
  input  logic              core_rst,

  // AXI4-Lite slave
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [11:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  // configuration
  output logic [9:0]        hash_sel,
  output logic              hash_toggle,
  output logic [5:0]        init_credits,

  // status
  input  logic [3:0][2:0]   link_errors,
  input  logic [15:0]       pool_overflow,
  input  logic [15:0][31:0] packet_count,

  output logic              rst
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [11:0] ADDR_HASH_SEL = 12'h000;
  localparam logic [11:0] ADDR_INIT_CREDITS = 12'h004;
  localparam logic [11:0] ADDR_LINK_ERROR = 12'h008;
  localparam logic [11:0] ADDR_POOL_ERROR = 12'h00c;

  localparam logic [5:0] MIN_CREDITS = 6'd5;

  logic        rst_n;
  logic        running;

  // write channel
  logic        aw_held;
  logic [11:0] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_fire;
  logic        w_fire;
  logic        write_now;
  logic [11:0] write_addr;

  // Data bits 31:13 and 7:6 and strobes 3:2 reach no register field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        write_hash;
  logic        write_credits;
  logic        write_read_only;
  logic        credits_below_min;
  logic [1:0]  write_resp;

  // read channel
  logic        ar_fire;
  logic [31:0] read_data;
  logic [1:0]  read_resp;

  // registers
  logic [4:0]      field_a;
  logic [4:0]      field_b;
  logic [9:0]      hash_next;
  logic            hash_changed;
  logic [1:0]      hash_wait;
  logic [5:0]      credits;
  logic [3:0][2:0] link_errors_sync;
  logic [15:0]     link_error_view;

  sync_reset u_sync_reset (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n)
  );

  assign rst = !rst_n;

  // Handshakes
  // Ready and valid outputs come from flops only. Each is low from the first or second clk_ctl edge after the
  // pin reset, because the synchronizer asserts at any time within the cycle.
  assign s_axi_awready = running && !aw_held && !s_axi_bvalid && hash_wait == '0;
  assign s_axi_wready = running && !w_held && !s_axi_bvalid && hash_wait == '0;
  assign s_axi_arready = running && !s_axi_rvalid;

  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign ar_fire = s_axi_arvalid && s_axi_arready;

  // Complete a write on the edge that accepts its later half
  assign write_now = (aw_fire || aw_held) && (w_fire || w_held);
  assign write_addr = aw_held ? aw_addr : s_axi_awaddr;
  assign write_data = w_held ? w_data : s_axi_wdata;
  assign write_strb = w_held ? w_strb : s_axi_wstrb;

  // Decode the write address
  assign write_hash = write_addr == ADDR_HASH_SEL;
  assign write_credits = write_addr == ADDR_INIT_CREDITS;
  assign write_read_only = write_addr == ADDR_LINK_ERROR
                        || write_addr == ADDR_POOL_ERROR
                        || (write_addr[11:6] == 6'd1 && write_addr[1:0] == 2'd0);

  // Refuse an INIT_CREDITS byte below the longest packet
  assign credits_below_min = write_credits && write_strb[0] && write_data[5:0] < MIN_CREDITS;

  always_comb begin
    if (credits_below_min) begin
      write_resp = RESP_SLVERR;
    end else if (write_hash || write_credits) begin
      write_resp = RESP_OKAY;
    end else if (write_read_only) begin
      write_resp = RESP_SLVERR;
    end else begin
      write_resp = RESP_DECERR;
    end
  end

  // Write channel state
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      aw_held <= 1'b0;
      aw_addr <= '0;
      w_held <= 1'b0;
      w_data <= '0;
      w_strb <= '0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      running <= 1'b1;
      aw_held <= (aw_fire || aw_held) && !write_now;
      w_held <= (w_fire || w_held) && !write_now;
      if (aw_fire) begin
        aw_addr <= s_axi_awaddr;
      end
      if (w_fire) begin
        w_data <= s_axi_wdata;
        w_strb <= s_axi_wstrb;
      end
      if (write_now) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_resp;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Merge the strobed bytes
  assign hash_next[4:0] = write_strb[0] ? write_data[4:0] : field_a;
  assign hash_next[9:5] = write_strb[1] ? write_data[12:8] : field_b;

  // HASH_SEL and INIT_CREDITS
  // Both are reset by the core reset only and ignore writes while it is asserted. The control reset reaches them
  // only through the handshake flops, so a write is never done in part when that reset arrives mid-cycle.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      field_a <= 5'd4;
      field_b <= 5'd8;
      credits <= 6'd16;
    end else if (write_now) begin
      if (write_hash) begin
        field_a <= hash_next[4:0];
        field_b <= hash_next[9:5];
      end
      if (write_credits && write_strb[0] && !credits_below_min) begin
        credits <= write_data[5:0];
      end
    end
  end

  assign hash_sel = {field_b, field_a};
  assign init_credits = credits;

  // Toggle one cycle after HASH_SEL changes
  always_ff @(posedge clk) begin
    if (core_rst) begin
      hash_changed <= 1'b0;
      hash_toggle <= 1'b0;
    end else begin
      hash_changed <= write_now && write_hash && hash_next != hash_sel;
      if (hash_changed) begin
        hash_toggle <= !hash_toggle;
      end
    end
  end

  // Space HASH_SEL changes
  // A link loads its copy up to 7.4 ns after a change takes effect (the toggle's
  // clk_ctl period, its crossing and three link edges), so no write is accepted
  // before the fourth clk_ctl edge after a change.
  always_ff @(posedge clk) begin
    if (rst) begin
      hash_wait <= '0;
    end else if (write_now && write_hash && hash_next != hash_sel) begin
      hash_wait <= 2'd3;
    end else if (hash_wait != '0) begin
      hash_wait <= hash_wait - 2'd1;
    end
  end

  // Synchronize the link error levels
  sync_2ff #(
    .WIDTH (12)
  ) u_link_error_sync (
    .clk (clk),
    .d   (link_errors),
    .q   (link_errors_sync)
  );

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_error_view[4 * link +: 4] = {1'b0, link_errors_sync[link]};
    end
  end

  // Read multiplexer
  always_comb begin
    read_data = '0;
    read_resp = RESP_OKAY;
    if (s_axi_araddr == ADDR_HASH_SEL) begin
      read_data = {19'd0, field_b, 3'd0, field_a};
    end else if (s_axi_araddr == ADDR_INIT_CREDITS) begin
      read_data = {26'd0, credits};
    end else if (s_axi_araddr == ADDR_LINK_ERROR) begin
      read_data = {16'd0, link_error_view};
    end else if (s_axi_araddr == ADDR_POOL_ERROR) begin
      read_data = {16'd0, pool_overflow};
    end else if (s_axi_araddr[11:6] == 6'd1 && s_axi_araddr[1:0] == 2'd0) begin
      read_data = packet_count[s_axi_araddr[5:2]];
    end else begin
      read_resp = RESP_DECERR;
    end
  end

  // Read channel state
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (ar_fire) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_resp;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
