// Reedmace-XBAR top-level testbench

`timescale 1ns/1ps

`include "reedmace_tb_pkg.svh"

module reedmace_xbar_tb;

  import reedmace_tb_pkg::*;

  // Sample and drive points after each rising edge
  localparam realtime CORE_MONITOR = 0.05;
  localparam realtime CORE_DRIVE = 0.15;
  localparam realtime CORE_READ = 0.30;
  localparam realtime LINK_DRIVE = 0.20;
  localparam realtime LINK_READ = 0.35;
  localparam realtime RESET_DRIVE = 0.10;

  localparam realtime LINK_PERIOD = 1.28;
  localparam realtime LINK_PHASE [LINKS] = '{0.137, 0.419, 0.701, 0.983};

  // Run options
  string   test_name;
  int      seed;
  int      max_errors;
  real     period_ns;
  realtime core_high;
  realtime core_low;

  // Design ports
  logic                      clk_core;
  logic                      rst_core_n;
  logic                      rst_ctl_n;
  logic [LINKS-1:0]          clk_lnk;
  logic [LINKS-1:0]          rst_lnk_n;
  logic [127:0]              lnk_flit [LINKS];
  logic                      lnk_valid [LINKS];
  logic                      lnk_sop [LINKS];
  logic                      lnk_eop [LINKS];
  logic [3:0]                lnk_credit [LINKS];
  logic [VAULTS-1:0][127:0]  vault_flit;
  logic [VAULTS-1:0]         vault_valid;
  logic [VAULTS-1:0]         vault_sop;
  logic [VAULTS-1:0]         vault_eop;
  logic [VAULTS-1:0]         vault_credit;
  logic                      s_axi_awvalid;
  logic                      s_axi_awready;
  logic [11:0]               s_axi_awaddr;
  logic                      s_axi_wvalid;
  logic                      s_axi_wready;
  logic [31:0]               s_axi_wdata;
  logic [3:0]                s_axi_wstrb;
  logic                      s_axi_bvalid;
  logic                      s_axi_bready;
  logic [1:0]                s_axi_bresp;
  logic                      s_axi_arvalid;
  logic                      s_axi_arready;
  logic [11:0]               s_axi_araddr;
  logic                      s_axi_rvalid;
  logic                      s_axi_rready;
  logic [31:0]               s_axi_rdata;
  logic [1:0]                s_axi_rresp;
  logic                      ctl_phase;
  logic                      scan_clk;
  logic                      scan_mode;
  logic                      scan_en;
  logic [15:0]               scan_in;
  logic [15:0]               scan_out;

  reedmace_xbar dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_lnk0       (clk_lnk[0]),
    .rst_lnk0_n     (rst_lnk_n[0]),
    .lnk0_flit      (lnk_flit[0]),
    .lnk0_valid     (lnk_valid[0]),
    .lnk0_sop       (lnk_sop[0]),
    .lnk0_eop       (lnk_eop[0]),
    .lnk0_credit    (lnk_credit[0]),
    .clk_lnk1       (clk_lnk[1]),
    .rst_lnk1_n     (rst_lnk_n[1]),
    .lnk1_flit      (lnk_flit[1]),
    .lnk1_valid     (lnk_valid[1]),
    .lnk1_sop       (lnk_sop[1]),
    .lnk1_eop       (lnk_eop[1]),
    .lnk1_credit    (lnk_credit[1]),
    .clk_lnk2       (clk_lnk[2]),
    .rst_lnk2_n     (rst_lnk_n[2]),
    .lnk2_flit      (lnk_flit[2]),
    .lnk2_valid     (lnk_valid[2]),
    .lnk2_sop       (lnk_sop[2]),
    .lnk2_eop       (lnk_eop[2]),
    .lnk2_credit    (lnk_credit[2]),
    .clk_lnk3       (clk_lnk[3]),
    .rst_lnk3_n     (rst_lnk_n[3]),
    .lnk3_flit      (lnk_flit[3]),
    .lnk3_valid     (lnk_valid[3]),
    .lnk3_sop       (lnk_sop[3]),
    .lnk3_eop       (lnk_eop[3]),
    .lnk3_credit    (lnk_credit[3]),
    .vault0_flit    (vault_flit[0]),
    .vault0_valid   (vault_valid[0]),
    .vault0_sop     (vault_sop[0]),
    .vault0_eop     (vault_eop[0]),
    .vault0_credit  (vault_credit[0]),
    .vault1_flit    (vault_flit[1]),
    .vault1_valid   (vault_valid[1]),
    .vault1_sop     (vault_sop[1]),
    .vault1_eop     (vault_eop[1]),
    .vault1_credit  (vault_credit[1]),
    .vault2_flit    (vault_flit[2]),
    .vault2_valid   (vault_valid[2]),
    .vault2_sop     (vault_sop[2]),
    .vault2_eop     (vault_eop[2]),
    .vault2_credit  (vault_credit[2]),
    .vault3_flit    (vault_flit[3]),
    .vault3_valid   (vault_valid[3]),
    .vault3_sop     (vault_sop[3]),
    .vault3_eop     (vault_eop[3]),
    .vault3_credit  (vault_credit[3]),
    .vault4_flit    (vault_flit[4]),
    .vault4_valid   (vault_valid[4]),
    .vault4_sop     (vault_sop[4]),
    .vault4_eop     (vault_eop[4]),
    .vault4_credit  (vault_credit[4]),
    .vault5_flit    (vault_flit[5]),
    .vault5_valid   (vault_valid[5]),
    .vault5_sop     (vault_sop[5]),
    .vault5_eop     (vault_eop[5]),
    .vault5_credit  (vault_credit[5]),
    .vault6_flit    (vault_flit[6]),
    .vault6_valid   (vault_valid[6]),
    .vault6_sop     (vault_sop[6]),
    .vault6_eop     (vault_eop[6]),
    .vault6_credit  (vault_credit[6]),
    .vault7_flit    (vault_flit[7]),
    .vault7_valid   (vault_valid[7]),
    .vault7_sop     (vault_sop[7]),
    .vault7_eop     (vault_eop[7]),
    .vault7_credit  (vault_credit[7]),
    .vault8_flit    (vault_flit[8]),
    .vault8_valid   (vault_valid[8]),
    .vault8_sop     (vault_sop[8]),
    .vault8_eop     (vault_eop[8]),
    .vault8_credit  (vault_credit[8]),
    .vault9_flit    (vault_flit[9]),
    .vault9_valid   (vault_valid[9]),
    .vault9_sop     (vault_sop[9]),
    .vault9_eop     (vault_eop[9]),
    .vault9_credit  (vault_credit[9]),
    .vault10_flit   (vault_flit[10]),
    .vault10_valid  (vault_valid[10]),
    .vault10_sop    (vault_sop[10]),
    .vault10_eop    (vault_eop[10]),
    .vault10_credit (vault_credit[10]),
    .vault11_flit   (vault_flit[11]),
    .vault11_valid  (vault_valid[11]),
    .vault11_sop    (vault_sop[11]),
    .vault11_eop    (vault_eop[11]),
    .vault11_credit (vault_credit[11]),
    .vault12_flit   (vault_flit[12]),
    .vault12_valid  (vault_valid[12]),
    .vault12_sop    (vault_sop[12]),
    .vault12_eop    (vault_eop[12]),
    .vault12_credit (vault_credit[12]),
    .vault13_flit   (vault_flit[13]),
    .vault13_valid  (vault_valid[13]),
    .vault13_sop    (vault_sop[13]),
    .vault13_eop    (vault_eop[13]),
    .vault13_credit (vault_credit[13]),
    .vault14_flit   (vault_flit[14]),
    .vault14_valid  (vault_valid[14]),
    .vault14_sop    (vault_sop[14]),
    .vault14_eop    (vault_eop[14]),
    .vault14_credit (vault_credit[14]),
    .vault15_flit   (vault_flit[15]),
    .vault15_valid  (vault_valid[15]),
    .vault15_sop    (vault_sop[15]),
    .vault15_eop    (vault_eop[15]),
    .vault15_credit (vault_credit[15]),
    .rst_ctl_n      (rst_ctl_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .ctl_phase      (ctl_phase),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state

  // Loop bounds are variables so that Verilator does not unroll the loops, which would multiply the code of every run.
  int      link_total = LINKS;
  int      vault_total = VAULTS;

  int      errors;
  longint  core_cycle;
  longint  link_cycle [LINKS];
  realtime core_edge_time;
  bit      powered_up;
  bit      ctl_ready_checks;

  // Model of the registers
  logic [31:0] hash_model;
  logic [31:0] link_error_model;
  logic [31:0] pool_error_model;
  int          pool_size;
  int          delivered_count [VAULTS];
  int          committed_count [VAULTS];

  // Model of the allocator pointers, followed from the deliveries
  int          grant_model [VAULTS];
  int          accept_model [LINKS];
  bit          grant_check_on;
  int          accept_check_link;

  // Hosts
  int      host_credits [LINKS];
  int      host_current [LINKS];
  int      host_index [LINKS];
  int      host_wait [LINKS];
  bit      host_junk [LINKS];
  int      host_sop_id [LINKS];
  bit      host_credit_seen [LINKS];
  int      host_starved [LINKS];
  bit      host_sent [LINKS];
  int      own_reset_edges [LINKS];
  int      core_reset_link_edges [LINKS];
  longint  host_offered [LINKS];
  longint  host_accepted [LINKS];
  bit      measuring;
  int      expected_open;
  int      queue_count [LINKS][VAULTS];
  int      stair_vault [LINKS];
  int      stair_sent [LINKS];
  bit      stair_filling;

  // Vault controllers
  int      vault_delay_min [VAULTS];
  int      vault_delay_max [VAULTS];
  int      vault_keep [VAULTS];
  int      vault_allow [VAULTS];
  int      vault_spacing [VAULTS];
  int      vault_extra [VAULTS];
  int      vault_occupancy [VAULTS];
  longint  vault_due [VAULTS][$];
  longint  vault_last_credit [VAULTS];
  bit      vault_in_packet [VAULTS];
  int      vault_flits [VAULTS];
  int      vault_length [VAULTS];
  logic [127:0] vault_buffer [VAULTS][MAX_FLITS];
  int      core_reset_edges;
  real     latency_max;
  int      latency_limit;
  longint  age_limit;

  // HASH_SEL change in flight, and packets that may take either vault
  bit      hash_change_on;
  logic [31:0] hash_before;
  realtime hash_change_start;
  realtime hash_change_settled;
  int      loose [$];
  int      hash_loose_all [$];
  int      hash_old_count;
  int      hash_new_count;

  // Headers seen at each vault port, and credits presented in core reset
  bit      header_log_on;
  longint  header_cycle_log [VAULTS][$];
  int      header_id_log [VAULTS][$];
  int      vault_reset_credit [VAULTS];

  // ctl_phase and clk_ctl
  bit      ctl_phase_last;
  bit      ctl_edge;
  bit      ctl_next;
  bit      phase_hold_allowed;
  int      phase_holds;
  longint  ctl_cycle;

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("%0d error(s), stopping", errors);
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Clocks

  initial begin
    longint period_ps;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    core_high = real'(period_ps / 2) / 1000.0;
    core_low = real'(period_ps - period_ps / 2) / 1000.0;
    clk_core = 0;
    forever begin
      #(core_low) clk_core = 1;
      #(core_high) clk_core = 0;
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : link_clock
    initial begin
      clk_lnk[link] = 0;
      #(LINK_PHASE[link]);
      forever begin
        clk_lnk[link] = 1;
        #(LINK_PERIOD / 2) clk_lnk[link] = 0;
        #(LINK_PERIOD / 2);
      end
    end
  end

  // Scoreboard

  // A header sampled before the write uses the old HASH_SEL, one sampled 16 link cycles after its response the new
  function automatic void hash_choice(ref packet_t packet);
    logic [33:0] address;
    int old_vault;
    int new_vault;
    address = header_address(packet.flit[0]);
    old_vault = vault_of(address, hash_before);
    new_vault = vault_of(address, hash_model);
    packet.vault_other = -1;
    if (packet.header_sample < hash_change_start) begin
      packet.vault = old_vault;
      hash_old_count++;
    end else if (hash_change_settled > 0 && packet.header_sample >= hash_change_settled) begin
      packet.vault = new_vault;
      hash_new_count++;
    end else begin
      packet.vault = old_vault;
      if (new_vault != old_vault) begin
        packet.vault_other = new_vault;
        hash_loose_all.push_back(packet.id);
      end
    end
  endfunction

  function automatic void commit_packet(int id);
    packet_t packet;
    packet = packets[id];
    packet.tail_cycle = core_cycle;
    if (packet.good && hash_change_on) hash_choice(packet);
    if (packet.good && packet.vault_other >= 0) begin
      packet.state = EXPECTED;
      loose.push_back(id);
      committed_count[packet.vault]++;
      committed_count[packet.vault_other]++;
      expected_open++;
    end else if (packet.good) begin
      packet.state = EXPECTED;
      order[packet.link][packet.vault].push_back(id);
      committed_count[packet.vault]++;
      queue_count[packet.link][packet.vault]++;
      expected_open++;
    end else begin
      packet.state = DROPPED;
    end
    packets[id] = packet;
  endfunction

  function automatic bit waiting_for(int link, int vault);
    foreach (order[link][vault][index]) begin
      if (packets[order[link][vault][index]].state == EXPECTED) return 1;
    end
    return 0;
  endfunction

  // Check the grant and accept order and follow the round-robin pointers
  // The vault port is a shift pipeline of fixed length, so packets leave it in the order of their matches. The
  // checks hold only while every waiting packet was committed before any of them could be matched.
  function automatic void check_rotation(packet_t packet, int vault);
    int expected;
    if (grant_check_on) begin
      expected = -1;
      for (int step = 0; step < LINKS && expected < 0; step++) begin
        if (waiting_for((grant_model[vault] + step) % LINKS, vault)) expected = (grant_model[vault] + step) % LINKS;
      end
      if (expected != packet.link) begin
        fail($sformatf("vault %0d granted link %0d, its grant pointer at link %0d gives link %0d", vault, packet.link, grant_model[vault], expected));
      end
    end
    if (accept_check_link == packet.link) begin
      expected = -1;
      for (int step = 0; step < VAULTS && expected < 0; step++) begin
        if (waiting_for(packet.link, (accept_model[packet.link] + step) % VAULTS)) expected = (accept_model[packet.link] + step) % VAULTS;
      end
      if (expected != vault) begin
        fail($sformatf("link %0d accepted vault %0d, its accept pointer at vault %0d gives vault %0d", packet.link, vault, accept_model[packet.link], expected));
      end
    end
    grant_model[vault] = (packet.link + 1) % LINKS;
    accept_model[packet.link] = (vault + 1) % VAULTS;
  endfunction

  function automatic void deliver(int vault, int flits);
    int id;
    int position;
    packet_t packet;
    id = packet_id(vault_buffer[vault][0]);
    if (!packets.exists(id)) begin
      fail($sformatf("vault %0d delivered an unknown packet (id field %h)", vault, vault_buffer[vault][0][127:96]));
      return;
    end
    packet = packets[id];
    case (packet.state)
      DROPPED: begin
        if (packet.no_credit) fail($sformatf("vault %0d delivered packet %0d, which link %0d sent with no credit on its way, so it had to be dropped with CREDIT", vault, id, packet.link));
        else fail($sformatf("vault %0d delivered packet %0d, which had to be dropped", vault, id));
      end
      DELIVERED: fail($sformatf("vault %0d delivered packet %0d a second time", vault, id));
      QUEUED, SENDING: fail($sformatf("vault %0d delivered packet %0d before its tail was sent", vault, id));
      default: ;
    endcase
    if (packet.state != EXPECTED && packet.state != OPTIONAL) return;
    if (packet.vault_other == vault) packet.vault = vault;
    if (packet.vault != vault && packet.vault_other >= 0) begin
      fail($sformatf("packet %0d from link %0d went to vault %0d, but HASH_SEL %h gives vault %0d and HASH_SEL %h gives %0d, so the link steered by neither value",
                     id, packet.link, vault, hash_before, packet.vault, hash_model, packet.vault_other));
      return;
    end
    if (packet.vault != vault) begin
      fail($sformatf("packet %0d from link %0d went to vault %0d, hash gives %0d", id, packet.link, vault, packet.vault));
      return;
    end
    if (flits != packet.flits) fail($sformatf("packet %0d has %0d flits at vault %0d, %0d sent", id, flits, vault, packet.flits));
    for (int index = 0; index < flits && index < packet.flits; index++) begin
      if (vault_buffer[vault][index] !== expected_flit(packet, index)) begin
        fail($sformatf("packet %0d flit %0d at vault %0d is %h, expected %h", id, index, vault, vault_buffer[vault][index], expected_flit(packet, index)));
      end
    end

    // Take a packet of either vault without an order check, and drop it from the count of the other
    if (packet.vault_other >= 0) begin
      committed_count[packets[id].vault == vault ? packet.vault_other : packets[id].vault]--;
      foreach (loose[index]) begin
        if (loose[index] == id) begin
          loose.delete(index);
          break;
        end
      end
      if (packet.state == EXPECTED) expected_open--;
      packets[id].vault = vault;
      packets[id].state = DELIVERED;
      delivered_count[vault]++;
      return;
    end

    check_rotation(packet, vault);

    // Check order within the link and vault pair
    position = -1;
    foreach (order[packet.link][vault][index]) begin
      if (order[packet.link][vault][index] == id) begin
        position = index;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("packet %0d is not in the order list of link %0d vault %0d", id, packet.link, vault));
      return;
    end
    for (int index = 0; index < position; index++) begin
      int earlier;
      earlier = order[packet.link][vault].pop_front();
      if (packets[earlier].state == EXPECTED) begin
        fail($sformatf("packet %0d overtook packet %0d on link %0d vault %0d", id, earlier, packet.link, vault));
        expected_open--;
      end
      packets[earlier].state = DROPPED;
    end
    void'(order[packet.link][vault].pop_front());
    if (packet.state == EXPECTED) expected_open--;
    packets[id].state = DELIVERED;
    delivered_count[vault]++;
  endfunction

  // Make every undelivered packet of a link optional after its reset
  function automatic void link_flushed(int link);
    foreach (loose[index]) begin
      if (packets[loose[index]].link == link && packets[loose[index]].state == EXPECTED) begin
        packets[loose[index]].state = OPTIONAL;
        expected_open--;
      end
    end
    for (int vault = 0; vault < vault_total; vault++) begin
      foreach (order[link][vault][index]) begin
        int id;
        id = order[link][vault][index];
        if (packets[id].state == EXPECTED) begin
          packets[id].state = OPTIONAL;
          expected_open--;
        end
      end
    end
  endfunction

  // Drop everything queued after a core reset
  function automatic void core_flushed();
    while (loose.size() > 0) begin
      int id;
      id = loose.pop_front();
      if (packets[id].state == EXPECTED) expected_open--;
      packets[id].state = DROPPED;
    end
    for (int link = 0; link < link_total; link++) begin
      for (int vault = 0; vault < vault_total; vault++) begin
        while (order[link][vault].size() > 0) begin
          int id;
          id = order[link][vault].pop_front();
          if (packets[id].state == EXPECTED) expected_open--;
          packets[id].state = DROPPED;
        end
      end
    end
    for (int vault = 0; vault < vault_total; vault++) begin
      delivered_count[vault] = 0;
      committed_count[vault] = 0;
      grant_model[vault] = 0;
    end
    for (int link = 0; link < link_total; link++) begin
      accept_model[link] = 0;
      for (int vault = 0; vault < vault_total; vault++) queue_count[link][vault] = 0;
    end

    // Packets not yet sent will be steered by the reset HASH_SEL
    for (int link = 0; link < link_total; link++) begin
      foreach (host_queue[link][index]) begin
        int id;
        id = host_queue[link][index];
        packets[id].vault = vault_of(header_address(packets[id].flit[0]), hash_model);
      end
    end
  endfunction

  // Queue a packet at a host
  function automatic int queue_packet(int link, int vault, int length, int gap = 0);
    packet_t packet;
    packet = build_packet(link, vault, length, hash_model);
    packet.stall[0] = gap;
    packets[packet.id] = packet;
    host_queue[link].push_back(packet.id);
    return packet.id;
  endfunction

  function automatic void queue_good(int link, int vault, int length, int gap = 0);
    void'(queue_packet(link, vault, length, gap));
  endfunction

  // Hosts

  task automatic host_drive(int link);
    bit in_reset;
    packet_t packet;
    in_reset = !rst_lnk_n[link] || !rst_core_n;
    host_sent[link] = 0;
    lnk_valid[link] = 0;
    lnk_sop[link] = 0;
    lnk_eop[link] = 0;

    // Present junk while in reset
    if (in_reset) begin
      host_credits[link] = 0;
      if (host_current[link] >= 0) begin
        packets[host_current[link]].state = DROPPED;
        host_current[link] = -1;
      end
      if (host_junk[link]) begin
        lnk_valid[link] = random32() % 2;
        lnk_sop[link] = random32() % 2;
        lnk_eop[link] = random32() % 2;
        lnk_flit[link] = {random32(), random32(), random32(), random32()};
      end
      return;
    end

    // Start the next packet
    if (host_current[link] < 0 && host_queue[link].size() > 0) begin
      host_current[link] = host_queue[link].pop_front();
      host_index[link] = 0;
      host_wait[link] = packets[host_current[link]].stall[0];
      packets[host_current[link]].state = SENDING;
    end
    // Fill the ignored inputs while valid is low
    lnk_sop[link] = random32() % 2;
    lnk_eop[link] = random32() % 2;
    lnk_flit[link] = {random32(), random32(), random32(), random32()};
    if (host_current[link] < 0) return;

    // Send one flit if a credit is held
    packet = packets[host_current[link]];
    if (host_wait[link] > 0) begin
      host_wait[link]--;
      return;
    end
    lnk_sop[link] = 0;
    lnk_eop[link] = 0;
    if (host_credits[link] == 0 && !packet.no_credit) begin
      if (measuring) host_starved[link]++;
      return;
    end
    if (host_credits[link] > 0) host_credits[link]--;
    lnk_valid[link] = 1;
    lnk_sop[link] = packet.sop[host_index[link]];
    lnk_eop[link] = packet.eop[host_index[link]];
    lnk_flit[link] = packet.flit[host_index[link]];
    host_sent[link] = 1;
    if (packet.vault == stair_vault[link]) stair_sent[link]++;
    if (host_index[link] == 0) begin
      host_sop_id[link] = host_current[link];
      packets[host_current[link]].header_sample = $realtime - LINK_DRIVE + LINK_PERIOD;
    end
    host_index[link]++;
    if (host_index[link] == packet.flits) begin
      commit_packet(host_current[link]);
      host_current[link] = -1;
    end else begin
      host_wait[link] = packet.stall[host_index[link]];
    end
  endtask

  task automatic host_read(int link);
    bit in_reset;
    in_reset = !rst_lnk_n[link] || !rst_core_n;
    if (!powered_up && link_cycle[link] < 8) return;
    if (in_reset) begin
      host_credits[link] = 0;
      host_credit_seen[link] = 0;
      if ((own_reset_edges[link] >= 2 || core_reset_link_edges[link] >= 5) && lnk_credit[link] != 0) begin
        fail($sformatf("link %0d returned %0d credits in reset", link, lnk_credit[link]));
      end
      return;
    end
    if ($isunknown(lnk_credit[link])) fail($sformatf("link %0d credit is unknown", link));
    host_credits[link] += int'(lnk_credit[link]);
    if (lnk_credit[link] != 0) host_credit_seen[link] = 1;
    if (host_credits[link] > WINDOW) begin
      fail($sformatf("host %0d holds %0d credits, over the window of %0d", link, host_credits[link], WINDOW));
    end
    if (stair_filling && host_credits[link] + stair_sent[link] > WINDOW) begin
      fail($sformatf("host %0d holds %0d credits with %0d flits in its queue for vault %0d", link, host_credits[link], stair_sent[link], stair_vault[link]));
    end
  endtask

  for (genvar link = 0; link < LINKS; link++) begin : host
    initial begin
      lnk_valid[link] = 0;
      lnk_sop[link] = 0;
      lnk_eop[link] = 0;
      lnk_flit[link] = '0;
      forever begin
        @(posedge clk_lnk[link]);
        link_cycle[link]++;
        own_reset_edges[link] = rst_lnk_n[link] ? 0 : own_reset_edges[link] + 1;
        core_reset_link_edges[link] = rst_core_n ? 0 : core_reset_link_edges[link] + 1;
        if (host_sop_id[link] >= 0) begin
          packets[host_sop_id[link]].sop_time = $realtime;
          host_sop_id[link] = -1;
        end
        #(LINK_DRIVE);
        host_drive(link);
        if (measuring) begin
          host_offered[link]++;
          if (host_sent[link]) host_accepted[link]++;
        end
        #(LINK_READ - LINK_DRIVE);
        host_read(link);
      end
    end
  end

  // Vault controllers

  function automatic void vault_drive(int vault);
    vault_credit[vault] = 0;
    if (!rst_core_n) begin
      if (vault_reset_credit[vault] > 0) begin
        vault_reset_credit[vault]--;
        vault_credit[vault] = 1;
      end
      return;
    end
    if (vault_extra[vault] > 0) begin
      vault_extra[vault]--;
      vault_credit[vault] = 1;
      vault_last_credit[vault] = core_cycle;
      return;
    end
    if (vault_due[vault].size() == 0) return;
    if (vault_due[vault][0] > core_cycle) return;
    if (core_cycle - vault_last_credit[vault] < vault_spacing[vault]) return;
    if (vault_occupancy[vault] <= vault_keep[vault]) begin
      if (vault_allow[vault] == 0) return;
      vault_allow[vault]--;
    end
    void'(vault_due[vault].pop_front());
    vault_occupancy[vault]--;
    vault_credit[vault] = 1;
    vault_last_credit[vault] = core_cycle;
  endfunction

  function automatic void vault_read(int vault);
    int id;
    real latency;
    if (!rst_core_n) begin
      if (core_reset_edges >= 2 && (powered_up || core_cycle > 8) && vault_valid[vault]) fail($sformatf("vault %0d valid in core reset", vault));
      vault_in_packet[vault] = 0;
      vault_occupancy[vault] = 0;
      vault_due[vault].delete();
      return;
    end
    if (!powered_up) return;
    if ($isunknown(vault_valid[vault])) begin
      fail($sformatf("vault %0d valid is unknown", vault));
      return;
    end
    if (!vault_valid[vault]) begin
      if (vault_sop[vault] !== 0 || vault_eop[vault] !== 0 || vault_flit[vault] !== '0) begin
        fail($sformatf("vault %0d sop, eop or flit not 0 while valid is low", vault));
      end
      if (vault_in_packet[vault]) begin
        fail($sformatf("vault %0d packet has a gap after %0d flits", vault, vault_flits[vault]));
        vault_in_packet[vault] = 0;
      end
      return;
    end
    if ($isunknown({vault_sop[vault], vault_eop[vault], vault_flit[vault]})) fail($sformatf("vault %0d flit is unknown", vault));

    // Account for the slot and schedule its credit
    vault_occupancy[vault]++;
    if (vault_occupancy[vault] > pool_size) begin
      fail($sformatf("vault %0d holds %0d flits, pool is %0d", vault, vault_occupancy[vault], pool_size));
    end
    vault_due[vault].push_back(core_cycle + random_range(vault_delay_min[vault], vault_delay_max[vault]));

    // Check framing
    if (!vault_in_packet[vault]) begin
      if (!vault_sop[vault]) begin
        fail($sformatf("vault %0d flit without sop", vault));
        return;
      end
      vault_in_packet[vault] = 1;
      vault_flits[vault] = 0;
      if (header_log_on) begin
        header_cycle_log[vault].push_back(core_cycle);
        header_id_log[vault].push_back(packet_id(vault_flit[vault]));
      end
      vault_length[vault] = header_length(vault_flit[vault]);
      if (vault_length[vault] < 1 || vault_length[vault] > 5) fail($sformatf("vault %0d header length %0d", vault, vault_length[vault]));
      id = packet_id(vault_flit[vault]);
      if (packets.exists(id) && packets[id].sop_time > 0) begin
        latency = (core_edge_time - packets[id].sop_time) / period_ns;
        if (latency > latency_max) latency_max = latency;
        if (latency_limit > 0 && latency > latency_limit) begin
          fail($sformatf("packet %0d reached vault %0d after %0.2f core cycles", id, vault, latency));
        end
      end
    end else if (vault_sop[vault]) begin
      fail($sformatf("vault %0d sop inside a packet", vault));
    end
    if (vault_flits[vault] < MAX_FLITS) vault_buffer[vault][vault_flits[vault]] = vault_flit[vault];
    vault_flits[vault]++;
    if (vault_eop[vault] != (vault_flits[vault] == vault_length[vault])) begin
      fail($sformatf("vault %0d eop %0b on flit %0d of %0d", vault, vault_eop[vault], vault_flits[vault], vault_length[vault]));
    end
    if (vault_eop[vault] || vault_flits[vault] >= vault_length[vault]) begin
      deliver(vault, vault_flits[vault]);
      vault_in_packet[vault] = 0;
    end
  endfunction

  // AXI4-Lite master

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          response_delay;
  } write_request_t;

  typedef struct {
    logic [1:0] response;
    longint     address_cycle;
    longint     data_cycle;
    longint     accept_core_cycle;
    realtime    accept_time;
    realtime    response_time;
    longint     offer_cycle;
    longint     response_cycle;
    bit         dropped;
  } write_result_t;

  typedef struct {
    logic [11:0] address;
    int          address_delay;
    int          response_delay;
  } read_request_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0]  response;
    longint      address_cycle;
    bit          dropped;
  } read_result_t;

  write_request_t write_requests [$];
  write_result_t  write_results [$];
  read_request_t  read_requests [$];
  read_result_t   read_results [$];

  bit             rst_ctl_request;
  bit             axi_lock;
  int             axi_waiters;
  int             ctl_reset_edges;
  bit             write_active;
  bit             read_active;
  write_request_t write_now;
  write_result_t  write_outcome;
  read_request_t  read_now;
  read_result_t   read_outcome;
  bit             aw_done;
  bit             w_done;
  bit             ar_done;
  bit             aw_handshake;
  bit             w_handshake;
  bit             b_handshake;
  bit             ar_handshake;
  bit             r_handshake;
  logic [1:0]     b_seen;
  logic [31:0]    r_seen_data;
  logic [1:0]     r_seen;
  bit             b_waiting;
  bit             r_waiting;
  logic [1:0]     b_held;
  logic [33:0]    r_held;
  logic [38:0]    axi_outputs_last;
  longint         aw_present;
  longint         w_present;
  longint         ar_present;

  function automatic void axi_drive();
    // Take the handshakes of the clk_ctl edge just passed
    if (aw_handshake) begin
      aw_done = 1;
      write_outcome.address_cycle = ctl_cycle;
      write_outcome.accept_core_cycle = core_cycle;
      write_outcome.accept_time = core_edge_time;
    end
    if (w_handshake) begin
      w_done = 1;
      write_outcome.data_cycle = ctl_cycle;
      write_outcome.accept_core_cycle = core_cycle;
      write_outcome.accept_time = core_edge_time;
    end
    if (b_handshake) begin
      write_outcome.response = b_seen;
      write_outcome.response_time = core_edge_time;
      write_outcome.response_cycle = ctl_cycle;
      write_results.push_back(write_outcome);
      write_active = 0;
    end
    if (ar_handshake) begin
      ar_done = 1;
      read_outcome.address_cycle = ctl_cycle;
    end
    if (r_handshake) begin
      read_outcome.data = r_seen_data;
      read_outcome.response = r_seen;
      read_results.push_back(read_outcome);
      read_active = 0;
    end
    aw_handshake = 0;
    w_handshake = 0;
    b_handshake = 0;
    ar_handshake = 0;
    r_handshake = 0;

    // Apply a change of rst_ctl_n
    if (rst_ctl_request != rst_ctl_n) begin
      rst_ctl_n = rst_ctl_request;
      ctl_reset_edges = 0;
      if (!rst_ctl_n) begin
        if (write_active) begin
          write_outcome.dropped = 1;
          write_results.push_back(write_outcome);
          write_active = 0;
        end
        if (read_active) begin
          read_outcome.dropped = 1;
          read_results.push_back(read_outcome);
          read_active = 0;
        end
        b_waiting = 0;
        r_waiting = 0;
      end
    end else if (!rst_ctl_n) begin
      ctl_reset_edges++;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    if (!rst_ctl_n) return;

    // Start new transfers
    if (!write_active && write_requests.size() > 0) begin
      write_now = write_requests.pop_front();
      write_active = 1;
      aw_done = 0;
      w_done = 0;
      write_outcome = '{response: 2'bxx, address_cycle: -1, data_cycle: -1, accept_core_cycle: -1, accept_time: 0, response_time: 0,
                        offer_cycle: -1, response_cycle: -1, dropped: 0};
      aw_present = -1;
      w_present = -1;
    end
    if (!read_active && read_requests.size() > 0) begin
      read_now = read_requests.pop_front();
      read_active = 1;
      ar_done = 0;
      read_outcome = '{data: 'x, response: 2'bxx, address_cycle: -1, dropped: 0};
      ar_present = -1;
    end

    // Write channels
    if (write_active) begin
      if (!aw_done) begin
        if (write_now.address_delay > 0) write_now.address_delay--;
        else s_axi_awvalid = 1;
      end
      if (!w_done) begin
        if (write_now.data_delay > 0) write_now.data_delay--;
        else s_axi_wvalid = 1;
      end
      if (aw_done && w_done) begin
        if (write_now.response_delay > 0) write_now.response_delay--;
        else s_axi_bready = 1;
      end
    end
    if (s_axi_awvalid && aw_present < 0) aw_present = ctl_cycle;
    if (s_axi_wvalid && w_present < 0) w_present = ctl_cycle;
    if (write_active && aw_present >= 0 && w_present >= 0) write_outcome.offer_cycle = aw_present > w_present ? aw_present : w_present;

    // Drive junk on a channel while its valid is low
    s_axi_awaddr = s_axi_awvalid ? write_now.address : 12'(junk32());
    s_axi_wdata = s_axi_wvalid ? write_now.data : junk32();
    s_axi_wstrb = s_axi_wvalid ? write_now.strobe : 4'(junk32());

    // Read channels
    if (read_active) begin
      if (!ar_done) begin
        if (read_now.address_delay > 0) read_now.address_delay--;
        else s_axi_arvalid = 1;
      end else begin
        if (read_now.response_delay > 0) read_now.response_delay--;
        else s_axi_rready = 1;
      end
    end
    if (s_axi_arvalid && ar_present < 0) ar_present = ctl_cycle;
    s_axi_araddr = s_axi_arvalid ? read_now.address : 12'(junk32());
  endfunction

  function automatic void axi_read_outputs();
    logic [38:0] outputs;
    longint upcoming;
    longint latest;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
    if (!ctl_ready_checks) begin
      axi_outputs_last = outputs;
      return;
    end

    // Outputs move only on clk_ctl edges
    if ($isunknown(outputs[38:34]) || $isunknown(outputs[33:32])) fail("AXI4-Lite ready or valid is unknown");
    if (!ctl_edge && outputs !== axi_outputs_last) begin
      fail($sformatf("AXI4-Lite outputs changed on a core edge that is not a clk_ctl edge (%h to %h)", axi_outputs_last, outputs));
    end
    axi_outputs_last = outputs;
    if (!ctl_next) return;

    // Outputs in reset
    if (!rst_ctl_n) begin
      if (ctl_reset_edges >= 2 && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
        fail("AXI4-Lite ready or valid high two clk_ctl cycles after rst_ctl_n");
      end
      return;
    end

    // Responses only for accepted requests, held until taken
    if (s_axi_bvalid && !(write_active && aw_done && w_done)) fail("write response without an accepted write");
    if (s_axi_rvalid && !(read_active && ar_done)) fail("read response without an accepted read");
    if (b_waiting && (!s_axi_bvalid || s_axi_bresp !== b_held)) fail("write response dropped or changed before it was taken");
    if (r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_held)) fail("read response dropped or changed before it was taken");
    // Acceptance and response within four clk_ctl cycles
    upcoming = ctl_cycle + 1;
    if (s_axi_arvalid && !s_axi_arready && upcoming - ar_present >= 4) fail("read address not accepted within 4 clk_ctl cycles");
    if (write_active && aw_present >= 0 && w_present >= 0 && ((s_axi_awvalid && !s_axi_awready) || (s_axi_wvalid && !s_axi_wready))) begin
      latest = aw_present > w_present ? aw_present : w_present;
      if (upcoming - latest >= 4) fail("write not accepted within 4 clk_ctl cycles");
    end
    if (write_active && aw_done && w_done && !s_axi_bvalid) begin
      latest = write_outcome.address_cycle > write_outcome.data_cycle ? write_outcome.address_cycle : write_outcome.data_cycle;
      if (upcoming - latest >= 4) fail("no write response within 4 clk_ctl cycles");
    end
    if (read_active && ar_done && !s_axi_rvalid && upcoming - read_outcome.address_cycle >= 4) fail("no read response within 4 clk_ctl cycles");

    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    b_handshake = s_axi_bvalid && s_axi_bready;
    ar_handshake = s_axi_arvalid && s_axi_arready;
    r_handshake = s_axi_rvalid && s_axi_rready;
    b_seen = s_axi_bresp;
    r_seen = s_axi_rresp;
    r_seen_data = s_axi_rdata;
    b_waiting = s_axi_bvalid && !s_axi_bready;
    r_waiting = s_axi_rvalid && !s_axi_rready;
    b_held = s_axi_bresp;
    r_held = {s_axi_rresp, s_axi_rdata};
  endfunction

  // Core domain: ctl_phase, vaults and AXI4-Lite

  function automatic void check_ages();
    for (int link = 0; link < link_total; link++) begin
      for (int vault = 0; vault < vault_total; vault++) begin
        foreach (order[link][vault][index]) begin
          int id;
          id = order[link][vault][index];
          if (packets[id].state == EXPECTED) begin
            if (core_cycle - packets[id].tail_cycle > age_limit) begin
              fail($sformatf("packet %0d from link %0d to vault %0d waits for %0d core cycles", id, link, vault, core_cycle - packets[id].tail_cycle));
              packets[id].tail_cycle = core_cycle;
            end
            break;
          end
        end
      end
    end
  endfunction

  initial begin
    vault_credit = '0;
    forever begin
      @(posedge clk_core);
      core_edge_time = $realtime;
      core_cycle++;
      core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;

      // Follow ctl_phase
      #(CORE_MONITOR);
      ctl_edge = ctl_phase_last;
      if (ctl_edge) ctl_cycle++;
      if (powered_up) begin
        if ($isunknown(ctl_phase)) begin
          fail("ctl_phase is unknown");
        end else if (ctl_phase == ctl_phase_last) begin
          phase_holds++;
          if (!phase_hold_allowed || phase_holds > 1 || ctl_phase) fail("ctl_phase did not toggle");
        end
      end
      ctl_phase_last = ctl_phase;
      ctl_next = ctl_phase;

      #(CORE_DRIVE - CORE_MONITOR);
      for (int vault = 0; vault < vault_total; vault++) vault_drive(vault);
      if (ctl_edge) axi_drive();

      #(CORE_READ - CORE_DRIVE);
      for (int vault = 0; vault < vault_total; vault++) vault_read(vault);
      axi_read_outputs();
      if (core_cycle % 64 == 0) check_ages();
    end
  end

  // Check that the clk_core outputs hold through the falling edge
  function automatic logic [2103:0] core_outputs();
    return {ctl_phase, vault_valid, vault_sop, vault_eop, vault_flit,
            s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  endfunction

  logic [2103:0] core_outputs_risen;

  initial begin
    forever begin
      @(posedge clk_core);
      #(CORE_READ);
      core_outputs_risen = core_outputs();
      @(negedge clk_core);
      #(CORE_MONITOR);
      if (ctl_ready_checks && core_outputs() !== core_outputs_risen) begin
        fail($sformatf("outputs on clk_core changed at the falling edge: ctl_phase and vault valids %h to %h, AXI4-Lite %h to %h",
                       core_outputs_risen[2103:2087], core_outputs()[2103:2087], core_outputs_risen[38:0], core_outputs()[38:0]));
      end
    end
  end

  // Regional gate enables

  // tb/run.sh defines GATE_ENABLE_CHECK, because it builds the bench on the RTL. Sign-off builds the bench without it,
  // so its runs leave this check out: its bench rules allow no reference into dut, and its gate-level and mutant
  // builds are flat netlists in which these names do not exist.
`ifdef GATE_ENABLE_CHECK
  // Sample after the vault ports have been read, so that a flit delivered in this cycle is no longer owed. A link's
  // gates are judged from the second core cycle after its first credit, by when the end of its flush has crossed.
  localparam realtime GATE_READ = 0.40;
  localparam int      GATE_SETTLE = 2;
  localparam int      GATES = 8;

  logic [3:0] group_enable;
  logic [3:0] read_enable;
  bit         gate_credit_seen [LINKS];
  int         gate_settle [LINKS];
  longint     gate_judged [GATES];
  bit         gate_reported [GATES];
  bit         gate_idle_last [GATES];
  logic       read_enable_last [LINKS];
  bit         read_settled_last [LINKS];

  assign group_enable = dut.u_clock_ctrl.group_enable;
  assign read_enable = dut.u_clock_ctrl.read_enable;

  // Watch for the first credit after each reset of a link
  for (genvar link = 0; link < LINKS; link++) begin : gate_link
    initial begin
      forever begin
        @(posedge clk_lnk[link]);
        #(LINK_READ);
        if (!rst_core_n || !rst_lnk_n[link]) gate_credit_seen[link] = 0;
        else if (lnk_credit[link] != 0) gate_credit_seen[link] = 1;
      end
    end
  end

  // Find whether the block still owes a flit to a vault group or from a link
  function automatic bit loose_owed(int link, int group);
    foreach (loose[index]) begin
      packet_t packet;
      packet = packets[loose[index]];
      if (packet.state != EXPECTED) continue;
      if (link >= 0 && packet.link == link) return 1;
      if (group >= 0 && (packet.vault / 4 == group || (packet.vault_other >= 0 && packet.vault_other / 4 == group))) return 1;
    end
    return 0;
  endfunction

  function automatic bit group_owed(int group);
    for (int link = 0; link < link_total; link++) begin
      for (int vault = 4 * group; vault < 4 * group + 4; vault++) begin
        if (waiting_for(link, vault)) return 1;
      end
    end
    return loose_owed(-1, group);
  endfunction

  function automatic bit link_owed(int link);
    for (int vault = 0; vault < vault_total; vault++) begin
      if (waiting_for(link, vault)) return 1;
    end
    return loose_owed(link, -1);
  endfunction

  // Judge one gate in a cycle in which nothing holds it open
  function automatic void judge_gate(int gate, bit idle, logic enable, string cycle = "");
    if (!idle) begin
      gate_reported[gate] = 0;
      return;
    end
    gate_judged[gate]++;
    if (enable !== 1'b0 && !gate_reported[gate]) begin
      fail($sformatf("gate G%0d enable is %b%s, with no flit owed %s and no reset or flush holding it", gate, enable, cycle,
                     gate < 4 ? $sformatf("to vaults %0d to %0d", 4 * gate, 4 * gate + 3) : $sformatf("from link %0d", gate - 4)));
      gate_reported[gate] = 1;
    end
  endfunction

  // A packet is owed from its tail at the host until its last flit is at the vault port. A vault-group gate is
  // judged from the cycle after the last owed flit leaves the port. A read-side gate is judged from the cycle before
  // that flit reaches the port, because the crossbar register and at least one queue entry follow the read side.
  function automatic void judge_gates();
    bit settled;
    bit idle;
    settled = 1;
    for (int link = 0; link < link_total; link++) begin
      if (!rst_core_n || !rst_lnk_n[link] || !gate_credit_seen[link]) gate_settle[link] = GATE_SETTLE;
      else if (gate_settle[link] > 0) gate_settle[link]--;
      if (gate_settle[link] > 0) settled = 0;
    end

    // Vault-group gates
    for (int group = 0; group < 4; group++) begin
      idle = settled && vault_valid[4 * group +: 4] == 4'b0 && !group_owed(group);
      judge_gate(group, idle, group_enable[group]);
      gate_idle_last[group] = idle;
    end

    // Read-side gates, with the cycle before the first idle one
    for (int link = 0; link < link_total; link++) begin
      idle = gate_settle[link] == 0 && !link_owed(link);
      if (idle && !gate_idle_last[4 + link] && read_settled_last[link]) begin
        judge_gate(4 + link, 1, read_enable_last[link], " in the cycle before the last owed flit reached its vault port");
      end
      judge_gate(4 + link, idle, read_enable[link]);
      gate_idle_last[4 + link] = idle;
      read_enable_last[link] = read_enable[link];
      read_settled_last[link] = gate_settle[link] == 0;
    end
  endfunction

  initial begin
    for (int link = 0; link < LINKS; link++) gate_settle[link] = GATE_SETTLE;
    forever begin
      @(posedge clk_core);
      #(GATE_READ);
      judge_gates();
    end
  end

  // Report the idle cycles judged, and fail a gate that was never judged
  function automatic void report_gates();
    string counts;
    counts = "";
    for (int gate = 0; gate < GATES; gate++) begin
      counts = {counts, $sformatf(" G%0d %0d", gate, gate_judged[gate])};
      if (gate_judged[gate] == 0) fail($sformatf("gate G%0d was never idle outside reset, so its closing went unchecked", gate));
    end
    note($sformatf("idle core cycles with each gate's enable checked low:%s", counts));
  endfunction
`else
  function automatic void report_gates();
    note("gate enables not checked, because this build leaves the check out");
  endfunction
`endif

  // Waiting tasks

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic link_edge(int link);
    @(posedge clk_lnk[link]);
    #(RESET_DRIVE);
  endtask

  task automatic core_edge();
    @(posedge clk_core);
    #(RESET_DRIVE);
  endtask

  function automatic bit hosts_idle();
    for (int link = 0; link < link_total; link++) begin
      if (host_queue[link].size() > 0 || host_current[link] >= 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_hosts_idle(int limit);
    int waited;
    waited = 0;
    while (!hosts_idle()) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        fail("hosts could not send their packets in time");
        return;
      end
    end
  endtask

  task automatic wait_delivered(int limit);
    int waited;
    waited = 0;
    while (!hosts_idle() || expected_open > 0) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d packets not delivered after %0d core cycles", expected_open, limit));
        return;
      end
    end
  endtask

  task automatic wait_credits_returned(int limit);
    int waited;
    bit owed;
    wait_delivered(limit);
    waited = 0;
    do begin
      owed = 0;
      for (int vault = 0; vault < vault_total; vault++) if (vault_occupancy[vault] != 0 || vault_extra[vault] != 0) owed = 1;
      core_cycles(1);
      waited++;
    end while (owed && waited <= limit);
    if (owed) fail("vault credits not returned in time");

    // Let the last credits pass the input flops
    core_cycles(4);
  endtask

  task automatic wait_full_windows(int limit);
    int waited;
    bit full;
    waited = 0;
    do begin
      full = 1;
      for (int link = 0; link < link_total; link++) if (host_credits[link] != WINDOW) full = 0;
      if (!full) begin
        core_cycles(1);
        waited++;
      end
    end while (!full && waited <= limit);
    if (!full) begin
      fail($sformatf("window not restored: hosts hold %0d %0d %0d %0d credits", host_credits[0], host_credits[1], host_credits[2], host_credits[3]));
    end
  endtask

  function automatic void set_vault_delay(int vault, int low, int high);
    vault_delay_min[vault] = low;
    vault_delay_max[vault] = high;
  endfunction

  function automatic void set_all_vault_delays(int low, int high);
    for (int vault = 0; vault < vault_total; vault++) set_vault_delay(vault, low, high);
  endfunction

  // Register access

  task automatic reg_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expect_response, input int address_delay, input int data_delay,
                                input int response_delay);
    write_result_t result;
    int waited;
    axi_waiters++;
    while (axi_lock) core_cycles(1);
    axi_waiters--;
    axi_lock = 1;
    write_requests.push_back('{address, data, strobe, address_delay, data_delay, response_delay});
    waited = 0;
    while (write_results.size() == 0) begin
      core_cycles(1);
      waited++;
      if (waited > 400) begin
        fail($sformatf("write to %h lost", address));
        axi_lock = 0;
        return;
      end
    end
    result = write_results.pop_front();
    axi_lock = 0;
    if (result.dropped) fail($sformatf("write to %h dropped", address));
    else if (result.response !== expect_response) fail($sformatf("write to %h answered %b, expected %b", address, result.response, expect_response));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expect_response = OKAY);
    reg_write_full(address, data, 4'hF, expect_response, 0, 0, 0);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response, input int response_delay = 0);
    read_result_t result;
    int waited;
    axi_waiters++;
    while (axi_lock) core_cycles(1);
    axi_waiters--;
    axi_lock = 1;
    read_requests.push_back('{address, 0, response_delay});
    waited = 0;
    data = 'x;
    response = 2'bxx;
    while (read_results.size() == 0) begin
      core_cycles(1);
      waited++;
      if (waited > 400) begin
        fail($sformatf("read of %h lost", address));
        axi_lock = 0;
        return;
      end
    end
    result = read_results.pop_front();
    axi_lock = 0;
    if (result.dropped) fail($sformatf("read of %h dropped", address));
    data = result.data;
    response = result.response;
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expect_data, input logic [1:0] expect_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    reg_read(address, data, response, random_range(0, 5));
    if (response !== expect_response || data !== expect_data) begin
      fail($sformatf("read of %h gave %h %b, expected %h %b", address, data, response, expect_data, expect_response));
    end
  endtask

  task automatic check_status();
    reg_check(LINK_ERROR, link_error_model);
    reg_check(POOL_ERROR, pool_error_model);
    for (int vault = 0; vault < vault_total; vault++) reg_check(PKT_COUNT + 12'(4 * vault), 32'(delivered_count[vault]));
  endtask

  // Read a packet counter while traffic runs
  task automatic check_count_bounds(int vault);
    logic [31:0] data;
    logic [1:0] response;
    int low;
    low = delivered_count[vault];
    reg_read(PKT_COUNT + 12'(4 * vault), data, response);
    if (response !== OKAY || int'(data) < low || int'(data) > committed_count[vault]) begin
      fail($sformatf("PKT_COUNT %0d read %0d, expected %0d to %0d", vault, data, low, committed_count[vault]));
    end
  endtask

  function automatic string write_name(write_request_t request);
    string name;
    case (request.address)
      HASH_SEL: name = "HASH_SEL";
      INIT_CREDITS: name = "INIT_CREDITS";
      default: name = $sformatf("offset %h", request.address);
    endcase
    if (request.strobe != 4'hF) return $sformatf("%h with strobes %b to %s", request.data, request.strobe, name);
    return $sformatf("%h to %s", request.data, name);
  endfunction

  // Offer a write in the clk_ctl cycle after the response of the one before
  task automatic write_pair(input write_request_t first, input write_request_t second,
                            output write_result_t first_result, output write_result_t second_result);
    int waited;
    axi_waiters++;
    while (axi_lock) core_cycles(1);
    axi_waiters--;
    axi_lock = 1;
    write_requests.push_back(first);
    write_requests.push_back(second);
    waited = 0;
    while (write_results.size() < 2 && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    axi_lock = 0;
    if (write_results.size() < 2) begin
      fail($sformatf("writes to %h and %h offered back to back did not both complete", first.address, second.address));
      write_results.delete();
      return;
    end
    first_result = write_results.pop_front();
    second_result = write_results.pop_front();
  endtask

  // Check the clk_ctl edge that accepts the second write of a pair
  // After a HASH_SEL change the next write is accepted no earlier than the fourth clk_ctl edge after the change, and
  // no later than four cycles after its valid. After any other write the slave must not add that wait, so the write
  // is accepted before the fourth edge.
  task automatic check_write_spacing(input write_request_t first, input write_request_t second, input bit changes);
    write_result_t first_result;
    write_result_t second_result;
    longint effect;
    longint accepted;
    string pair;
    write_pair(first, second, first_result, second_result);
    pair = $sformatf("write of %s after a write of %s", write_name(second), write_name(first));
    if (first_result.response !== OKAY || second_result.response !== OKAY) begin
      fail($sformatf("%s answered %b and %b", pair, first_result.response, second_result.response));
      return;
    end
    if (second_result.offer_cycle != first_result.response_cycle) begin
      fail($sformatf("%s offered at clk_ctl edge %0d, not at the response edge %0d", pair, second_result.offer_cycle, first_result.response_cycle));
    end

    // Count from the last handshake of the first write to the first of the second
    effect = first_result.address_cycle > first_result.data_cycle ? first_result.address_cycle : first_result.data_cycle;
    accepted = second_result.address_cycle < second_result.data_cycle ? second_result.address_cycle : second_result.data_cycle;
    if (changes && accepted < effect + 4) begin
      fail($sformatf("%s accepted %0d clk_ctl edges after the HASH_SEL change, before the fourth edge after it", pair, accepted - effect));
    end else if (changes && accepted > second_result.offer_cycle + 4) begin
      fail($sformatf("%s accepted %0d clk_ctl edges after its valid, later than 4 cycles", pair, accepted - second_result.offer_cycle));
    end else if (!changes && accepted >= effect + 4) begin
      fail($sformatf("%s accepted %0d clk_ctl edges after it, held back although HASH_SEL did not change", pair, accepted - effect));
    end
    note($sformatf("%s, which %s HASH_SEL: response %0d and acceptance %0d clk_ctl edges after the first took effect", pair,
                   changes ? string'("changed") : string'("kept"), first_result.response_cycle - effect, accepted - effect));
  endtask

  task automatic set_hash(logic [31:0] value);
    reg_write(HASH_SEL, value);
    hash_model = value & 32'h0000_1F1F;
    core_cycles(60);
    note($sformatf("HASH_SEL set to %h", hash_model));
  endtask

  // Resets

  task automatic pulse_link_reset(int link, int length, bit junk);
    link_edge(link);
    rst_lnk_n[link] = 0;
    link_flushed(link);
    host_junk[link] = junk;
    link_error_model &= ~(32'h7 << (4 * link));
    repeat (length) link_edge(link);
    rst_lnk_n[link] = 1;
    host_junk[link] = 0;
    note($sformatf("rst_lnk%0d_n pulsed for %0d link cycles", link, length));

    // The flush ends and the first credit comes within 320 link cycles
    for (int waited = 0; !host_credit_seen[link]; waited++) begin
      link_edge(link);
      if (waited > 322) begin
        fail($sformatf("link %0d returned no credit within 320 link cycles of its reset", link));
        break;
      end
    end
  endtask

  task automatic assert_core_reset();
    core_edge();
    rst_core_n = 0;
    hash_model = HASH_SEL_RESET;
    core_flushed();
    link_error_model = 0;
    pool_error_model = 0;
    pool_size = int'(INIT_CREDITS_RESET);
  endtask

  task automatic release_core_reset();
    core_edge();
    rst_core_n = 1;
  endtask

  task automatic ctl_reset(bit level);
    rst_ctl_request = level;
    while (rst_ctl_n != level) core_cycles(1);
  endtask

  task automatic power_up();
    note("power-up");
    core_cycles(16);
    for (int link = 0; link < link_total; link++) rst_lnk_n[link] = 1;
    release_core_reset();
    powered_up = 1;
    phase_hold_allowed = 1;
    core_cycles(100);
    ctl_reset(1);
    core_cycles(4);
    phase_hold_allowed = 0;
    ctl_ready_checks = 1;
    wait_full_windows(400);
    note("out of reset, every host holds the full window");
  endtask

  // Drain and final checks

  task automatic drain_and_check();
    note("draining");
    for (int vault = 0; vault < vault_total; vault++) begin
      vault_keep[vault] = 0;
      vault_spacing[vault] = 0;
    end
    wait_delivered(6000);
    wait_full_windows(45);
    core_cycles(100);
    for (int vault = 0; vault < vault_total; vault++) begin
      if (vault_in_packet[vault]) fail($sformatf("vault %0d left inside a packet", vault));
    end
    core_cycles(60);
    for (int vault = 0; vault < vault_total; vault++) begin
      if (vault_occupancy[vault] != 0) fail($sformatf("vault %0d still owes %0d credits", vault, vault_occupancy[vault]));
    end
    check_status();
    note("drained: queues empty, windows full, status registers as expected");
  endtask

  // Runs

  task automatic run_workload();
    int warm;
    int window;
    longint offered;
    longint accepted;
    set_all_vault_delays(1, 8);
    warm = 400;
    window = 3000;
    note($sformatf("one-flit reads on every link, %0d core cycles measured", window));
    fork
      begin
        while (warm + window > 0) begin
          for (int link = 0; link < link_total; link++) begin
            while (host_queue[link].size() < 4) queue_good(link, random_range(0, VAULTS - 1), 1);
          end
          core_cycles(1);
        end
      end
      begin
        core_cycles(warm);
        measuring = 1;
        for (int step = 0; step < 6; step++) begin
          core_cycles(window / 6);
          check_count_bounds(random_range(0, VAULTS - 1));
          note($sformatf("%0d flits accepted so far", host_accepted[0] + host_accepted[1] + host_accepted[2] + host_accepted[3]));
        end
        measuring = 0;
        warm = 0;
        window = 0;
      end
    join
    offered = 0;
    accepted = 0;
    for (int link = 0; link < link_total; link++) begin
      offered += host_offered[link];
      accepted += host_accepted[link];
    end
    note($sformatf("%0d of %0d offered link cycles carried a flit", accepted, offered));
    $display("FIGURE line_rate_permille %0d", (accepted * 1000) / offered);
    for (int link = 0; link < link_total; link++) begin
      if (host_starved[link] > 0) fail($sformatf("host %0d waited for a credit in %0d link cycles", link, host_starved[link]));
    end
    drain_and_check();
  endtask

  task automatic run_latency();
    set_all_vault_delays(1, 3);
    latency_limit = 16;
    latency_max = 0;
    for (int link = 0; link < link_total; link++) begin
      for (int vault = 0; vault < vault_total; vault++) begin
        queue_good(link, vault, 1);
        wait_delivered(200);
        core_cycles(random_range(2, 12));
      end
      note($sformatf("link %0d reached all vaults, largest latency so far %0.2f core cycles", link, latency_max));
    end
    $display("FIGURE idle_latency_cycles %0d", int'($ceil(latency_max)));
    drain_and_check();
  endtask

  task automatic run_mixed();
    int vault;
    set_all_vault_delays(1, 8);
    for (int link = 0; link < link_total; link++) begin
      vault = random_range(0, VAULTS - 1);
      for (int count = 0; count < 150; count++) begin
        if (random32() % 2) vault = random_range(0, VAULTS - 1);
        queue_good(link, vault, count < 50 ? 1 + count % 5 : random_range(1, 5));
      end
    end
    note("150 packets of every length queued on each link");
    wait_hosts_idle(8000);
    note("every packet sent");
    deep_queues();
    drain_and_check();
  endtask

  // Hold a vault's credits and show that exactly the pool reaches it
  task automatic probe_pool(int link, int vault, int count);
    int start_count;
    vault_keep[vault] = 99;
    start_count = delivered_count[vault];
    for (int index = 0; index < count; index++) queue_good(link, vault, 1);
    wait_hosts_idle(600);
    core_cycles(200);
    if (delivered_count[vault] - start_count != pool_size) begin
      fail($sformatf("vault %0d took %0d one-flit packets with its credits held, pool is %0d", vault, delivered_count[vault] - start_count, pool_size));
    end else begin
      note($sformatf("vault %0d took exactly %0d packets with its credits held", vault, pool_size));
    end
  endtask

  // Probe every pool from one link, then release all vaults at once
  task automatic sweep_pools(int link);
    int start_count [VAULTS];
    wait_credits_returned(2000);
    for (int vault = 0; vault < vault_total; vault++) begin
      vault_keep[vault] = 99;
      start_count[vault] = delivered_count[vault];
    end
    for (int round = 0; round < pool_size + 2; round++) begin
      for (int vault = 0; vault < vault_total; vault++) queue_good(link, vault, 1);
    end
    wait_hosts_idle(2000);
    core_cycles(150);
    for (int vault = 0; vault < vault_total; vault++) begin
      if (delivered_count[vault] - start_count[vault] != pool_size) begin
        fail($sformatf("vault %0d took %0d one-flit packets with its credits held, pool is %0d", vault, delivered_count[vault] - start_count[vault], pool_size));
      end
    end
    note($sformatf("every vault took exactly %0d packets from link %0d with its credits held", pool_size, link));

    // Release every vault in the same cycle
    accept_check_link = link;
    for (int vault = 0; vault < vault_total; vault++) vault_keep[vault] = 0;
    wait_delivered(1000);
    accept_check_link = -1;
    note($sformatf("link %0d accepted the vaults in round-robin order", link));
  endtask

  // Let every link wait at every empty pool, then release all vaults at once
  task automatic sweep_grants();
    wait_credits_returned(2000);
    for (int vault = 0; vault < vault_total; vault++) vault_keep[vault] = 99;
    for (int round = 0; round < 4; round++) begin
      for (int link = 0; link < link_total; link++) begin
        for (int vault = 0; vault < vault_total; vault++) queue_good(link, vault, 1);
      end
    end
    wait_hosts_idle(2000);
    core_cycles(150);
    grant_check_on = 1;
    for (int vault = 0; vault < vault_total; vault++) vault_keep[vault] = 0;
    wait_delivered(1000);
    grant_check_on = 0;
    note("every vault granted the links in round-robin order");
  endtask

  task automatic run_hot_vault();
    localparam int HOT = 9;
    int start_count;
    set_all_vault_delays(2, 8);
    age_limit = 1500;
    probe_pool(1, HOT, 20);

    // Shrink every pool to five while HOT holds sixteen slots
    start_count = delivered_count[HOT];
    reg_write(INIT_CREDITS, 32'h5);
    pool_size = 5;
    reg_check(INIT_CREDITS, 32'h5);
    core_cycles(60);
    if (delivered_count[HOT] != start_count) fail($sformatf("vault %0d took %0d packets while it held more slots than INIT_CREDITS", HOT, delivered_count[HOT] - start_count));

    // Return the credits, so that the pool opens once HOT holds fewer than five
    vault_keep[HOT] = 0;
    wait_delivered(1000);
    note("INIT_CREDITS 5 written while the hot vault held 16 slots, its waiting packets followed its credits");

    // Probe every pool, then the accept and grant order
    for (int link = 0; link < link_total; link++) sweep_pools(link);
    sweep_grants();
    set_vault_delay(HOT, 4, 8);
    for (int count = 0; count < 15 * link_total; count++) begin
      for (int link = 1; link < LINKS; link++) queue_good(link, HOT, 1);
      if (count % 10 == 0) queue_good(0, HOT, 5);
      queue_good(0, (HOT + 1 + count % 15) % VAULTS, random_range(1, 5));
    end
    note("links 1 to 3 stream to the hot vault, link 0 has five-flit packets for it");
    wait_hosts_idle(12000);
    wait_delivered(4000);
    note("every packet delivered within the age limit");
    drain_and_check();
  endtask

  task automatic run_starve();
    localparam int SLOW = 6;
    int long_id;
    set_all_vault_delays(2, 6);
    probe_pool(1, SLOW, 16);
    long_id = queue_packet(0, SLOW, 5);
    for (int count = 0; count < 100; count++) queue_good(1, SLOW, 1);
    core_cycles(40);
    age_limit = 600;
    vault_keep[SLOW] = 0;
    vault_spacing[SLOW] = 6;
    set_vault_delay(SLOW, 6, 6);
    note("slow vault with an empty pool: link 0 five-flit head against a one-flit stream from link 1");
    for (int waited = 0; packets[long_id].state != DELIVERED; waited++) begin
      core_cycles(1);
      if (waited > 250) begin
        fail("link 0 five-flit packet starved at the slow vault");
        break;
      end
    end
    if (packets[long_id].state == DELIVERED) note("link 0 served");
    wait_hosts_idle(4000);
    vault_spacing[SLOW] = 0;
    set_all_vault_delays(1, 4);
    window_staircase();
    drain_and_check();
  endtask

  // Fill one queue of each link, then empty it one flit at a time, with the window checked at every level
  task automatic window_staircase();
    for (int round = 0; round < vault_total; round++) begin
      wait_credits_returned(3000);

      // Hold a vault for each link and empty its pool
      for (int link = 0; link < link_total; link++) begin
        stair_vault[link] = (round + 4 * link) % VAULTS;
        vault_keep[stair_vault[link]] = 99;
        for (int count = 0; count < pool_size; count++) queue_good(link, stair_vault[link], 1);
      end
      wait_delivered(1000);
      wait_full_windows(100);

      // Fill each queue back to back
      for (int link = 0; link < link_total; link++) begin
        stair_sent[link] = 0;
        for (int count = 0; count < WINDOW; count++) queue_good(link, stair_vault[link], 1);
      end
      stair_filling = 1;
      wait_hosts_idle(500);
      core_cycles(40);
      stair_filling = 0;
      for (int link = 0; link < link_total; link++) begin
        if (host_credits[link] != 0) fail($sformatf("link %0d has a full queue for vault %0d, host holds %0d credits", link, stair_vault[link], host_credits[link]));
      end

      // Let one flit out of each queue at a time
      for (int level = WINDOW - 1; level >= 0; level--) begin
        bit settled;
        int waited;
        for (int link = 0; link < link_total; link++) vault_allow[stair_vault[link]] = 1;
        waited = 0;
        do begin
          core_cycles(1);
          waited++;
          settled = 1;
          for (int link = 0; link < link_total; link++) begin
            if (host_credits[link] > WINDOW - level) fail($sformatf("host %0d holds %0d credits with %0d flits left in its queue for vault %0d", link, host_credits[link], level, stair_vault[link]));
            if (host_credits[link] != WINDOW - level) settled = 0;
          end
        end while (!settled && waited < 60);
        if (!settled) begin
          fail($sformatf("window not %0d after a queue drained to %0d flits: hosts hold %0d %0d %0d %0d credits", WINDOW - level, level, host_credits[0], host_credits[1], host_credits[2], host_credits[3]));
        end
      end
      for (int link = 0; link < link_total; link++) begin
        vault_keep[stair_vault[link]] = 0;
        stair_vault[link] = -1;
      end
    end
    note("the window followed the fullest queue at every level of every queue");
  endtask

  // Fill every queue behind a two-flit tail, at two offsets of the head-length store
  task automatic deep_queues();
    int start_entry [2];
    start_entry = '{15, 11};
    for (int round = 0; round < 2; round++) begin

      // Pad every queue so that its backlog starts at the chosen entry
      wait_credits_returned(3000);
      for (int link = 0; link < link_total; link++) begin
        for (int vault = 0; vault < vault_total; vault++) begin
          int pad;
          pad = start_entry[round] - queue_count[link][vault] - (link == vault % LINKS ? pool_size : 0);
          pad = ((pad % 16) + 16) % 16;
          repeat (pad) queue_good(link, vault, 1);
        end
      end
      wait_credits_returned(3000);

      // Empty every pool
      for (int vault = 0; vault < vault_total; vault++) begin
        vault_keep[vault] = 99;
        for (int count = 0; count < pool_size; count++) queue_good(vault % LINKS, vault, 1);
      end
      wait_delivered(2000);

      // Queue thirteen one-flit packets and a two-flit packet for every vault
      for (int index = 0; index < 14; index++) begin
        for (int link = 0; link < link_total; link++) begin
          for (int vault = 0; vault < vault_total; vault++) queue_good(link, vault, index == 13 ? 2 : 1);
        end
      end
      wait_hosts_idle(4000);
      core_cycles(40);
      for (int vault = 0; vault < vault_total; vault++) vault_keep[vault] = 0;
      wait_delivered(4000);
    end
    note("every queue held 15 flits in 14 packets, twice, and delivered them whole");
  endtask

  // Queue a hand-made bad packet
  function automatic void queue_bad(int link, int vault, int length_field, int flits, int eop_at, bit sop_first = 1);
    packet_t packet;
    packet = build_packet(link, vault, 1, hash_model);
    packet.flit[0][10:7] = 4'(length_field);
    packet.flits = flits;
    packet.good = 0;
    for (int index = 0; index < MAX_FLITS; index++) begin
      packet.sop[index] = (index == 0) && sop_first;
      packet.eop[index] = (index == eop_at);
    end
    packets[packet.id] = packet;
    host_queue[link].push_back(packet.id);
  endfunction

  // Clear the error bits of every link by its own reset
  task automatic clear_link_errors();
    for (int link = 0; link < link_total; link++) pulse_link_reset(link, 8, 0);
    wait_full_windows(300);
    core_cycles(40);
    reg_check(LINK_ERROR, 32'h0);
  endtask

  task automatic run_bad_packets();
    int vault;
    set_all_vault_delays(1, 6);

    // Framing errors on every link, each followed by a good packet to the same queue
    for (int link = 0; link < link_total; link++) begin
      vault = 5 + link;
      queue_good(link, vault, 3);
      queue_bad(link, vault, 0, 1, 0);
      queue_good(link, vault, 2);
      queue_bad(link, vault, 9, 1, 0);
      queue_good(link, vault, 4);
      queue_bad(link, vault, 3, 2, 1);
      queue_good(link, vault, 1);
      queue_bad(link, vault, 2, 2, -1);
      queue_good(link, vault, 5);
      queue_bad(link, vault, 4, 2, -1);
      queue_good(link, vault, 3);
      queue_bad(link, vault, 15, 1, 0);
      queue_good(link, vault, 2);
      queue_bad(link, vault, 3, 1, 0);
      queue_good(link, vault, 1);
      queue_bad(link, vault, 1, 1, -1);
      queue_good(link, vault, 3);
      queue_bad(link, vault, 12, 3, 2);
      queue_good(link, vault, 2);

      // Flits after a bad body flit are discarded and are not stray
      queue_bad(link, vault, 4, 4, 1);
      queue_good(link, vault, 1);
      queue_bad(link, vault, 2, 4, -1);
      queue_good(link, 12, 2);
    end
    wait_delivered(3000);
    link_error_model = 32'h1111 * FRAME;
    core_cycles(40);
    reg_check(LINK_ERROR, link_error_model);
    note("framing errors dropped on every link, FRAME alone set");
    clear_link_errors();

    // Stray flits on every link
    for (int link = 0; link < link_total; link++) begin
      vault = 7 + link;
      queue_good(link, vault, 2);
      queue_bad(link, vault, 1, 1, 0, 0);
      queue_good(link, vault, 1);
      queue_bad(link, vault, 3, 1, -1, 0);
      queue_good(link, vault, 5);
    end
    wait_delivered(2000);
    link_error_model = 32'h1111 * STRAY;
    core_cycles(40);
    reg_check(LINK_ERROR, link_error_model);
    note("stray flits dropped on every link, STRAY alone set");
    clear_link_errors();

    // Every link fills one queue, so its window is zero, then sends without a credit
    for (int link = 0; link < link_total; link++) begin
      vault_keep[8 + link] = 99;
      for (int count = 0; count < 2 * pool_size; count++) queue_good(link, 8 + link, 1);
    end
    wait_hosts_idle(2000);
    core_cycles(150);
    for (int link = 0; link < link_total; link++) begin
      if (host_credits[link] != 0) fail($sformatf("link %0d has a full queue but host holds %0d credits", link, host_credits[link]));
      queue_bad(link, 3, 1, 1, 0);
      packets[host_queue[link][0]].no_credit = 1;
    end
    wait_hosts_idle(100);
    core_cycles(100);
    for (int link = 0; link < link_total; link++) begin
      if (host_credits[link] != 0) fail($sformatf("link %0d returned a credit for a flit sent without one (%0d)", link, host_credits[link]));
      vault_keep[8 + link] = 0;
      queue_good(link, 3, 2);
    end
    wait_delivered(2000);
    link_error_model = 32'h1111 * CREDIT;
    core_cycles(40);
    reg_check(LINK_ERROR, link_error_model);
    note("flits without credit dropped on every link, CREDIT alone set");
    clear_link_errors();

    // Link 3 two kinds, then link 0 cleared by its own reset
    queue_good(0, 5, 3);
    queue_bad(0, 5, 0, 1, 0);
    queue_good(3, 0, 1);
    queue_bad(3, 0, 12, 1, 0);
    queue_good(3, 0, 4);
    queue_bad(3, 0, 1, 1, 0, 0);
    queue_good(3, 0, 3);
    wait_delivered(2000);
    link_error_model = (32'(FRAME) << 0) | (32'(FRAME | STRAY) << 12);
    core_cycles(40);
    reg_check(LINK_ERROR, link_error_model);
    pulse_link_reset(0, 8, 0);
    wait_full_windows(300);
    reg_check(LINK_ERROR, link_error_model);
    queue_good(0, 5, 2);
    note("link 0 error bits cleared by rst_lnk0_n, the others kept");
    drain_and_check();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] hash_now;
    logic [11:0] unmapped [9];
    unmapped = '{12'h001, 12'h006, 12'h010, 12'h014, 12'h03C, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
    set_all_vault_delays(1, 4);

    // Reset values
    reg_check(HASH_SEL, HASH_SEL_RESET);
    reg_check(INIT_CREDITS, INIT_CREDITS_RESET);
    check_status();
    note("reset values read back");

    // Strobes and unused bits
    reg_write(HASH_SEL, 32'hFFFF_FFFF);
    reg_check(HASH_SEL, 32'h0000_1F1F);
    reg_write_full(HASH_SEL, 32'hFFFF_FF03, 4'b0001, OKAY, 0, 0, 0);
    reg_check(HASH_SEL, 32'h0000_1F03);
    reg_write_full(HASH_SEL, 32'h0000_0A00, 4'b0010, OKAY, 2, 0, 1);
    reg_check(HASH_SEL, 32'h0000_0A03);
    reg_write_full(HASH_SEL, 32'hFFFF_0000, 4'b1100, OKAY, 0, 3, 0);
    reg_check(HASH_SEL, 32'h0000_0A03);
    reg_write_full(HASH_SEL, 32'h0000_0000, 4'b0000, OKAY, 1, 1, 2);
    reg_check(HASH_SEL, 32'h0000_0A03);
    reg_write_full(INIT_CREDITS, 32'hFFFF_FFC5, 4'b0001, OKAY, 0, 0, 0);
    reg_check(INIT_CREDITS, 32'h0000_0005);
    reg_write_full(INIT_CREDITS, 32'hFFFF_FFFF, 4'b1110, OKAY, 0, 2, 0);
    reg_check(INIT_CREDITS, 32'h0000_0005);
    reg_write(INIT_CREDITS, 32'h0000_003F);
    reg_check(INIT_CREDITS, 32'h0000_003F);

    // Refuse a value below five, then take five
    reg_write(INIT_CREDITS, 32'h0000_0004, SLVERR);
    reg_check(INIT_CREDITS, 32'h0000_003F);
    reg_write_full(INIT_CREDITS, 32'hFFFF_FF00, 4'b0011, SLVERR, 0, 2, 0);
    reg_check(INIT_CREDITS, 32'h0000_003F);
    reg_write_full(INIT_CREDITS, 32'h0000_0002, 4'b1110, OKAY, 1, 0, 0);
    reg_check(INIT_CREDITS, 32'h0000_003F);
    reg_write(INIT_CREDITS, 32'h0000_0005);
    reg_check(INIT_CREDITS, 32'h0000_0005);
    reg_write(INIT_CREDITS, INIT_CREDITS_RESET);
    pool_size = int'(INIT_CREDITS_RESET);
    note("strobes, unused bits, channel orders and the INIT_CREDITS minimum checked");

    // Read-only and unmapped offsets
    reg_write(LINK_ERROR, 32'hFFFF_FFFF, SLVERR);
    reg_write(POOL_ERROR, 32'hFFFF_FFFF, SLVERR);
    reg_write(PKT_COUNT + 12'h014, 32'hFFFF_FFFF, SLVERR);
    reg_write(PKT_COUNT + 12'h03C, 32'h1234_5678, SLVERR);
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF, DECERR);
      reg_check(unmapped[index], 32'h0, DECERR);
    end
    reg_check(HASH_SEL, 32'h0000_0A03);
    check_status();
    note("read-only writes give SLVERR, unmapped offsets DECERR, nothing changed");

    // A read and a write offered together
    for (int trial = 0; trial < 4; trial++) begin
      write_result_t written;
      read_result_t taken;
      logic [31:0] old_value;
      logic [31:0] new_value;
      longint accepted;
      int waited;
      old_value = trial % 2 ? 32'h0000_1105 : 32'h0000_0A03;
      new_value = trial % 2 ? 32'h0000_0A03 : 32'h0000_1105;
      write_requests.push_back('{HASH_SEL, new_value, 4'hF, trial / 2, trial / 2, 0});
      read_requests.push_back('{HASH_SEL, 0, 0});
      waited = 0;
      while ((write_results.size() == 0 || read_results.size() == 0) && waited < 400) begin
        core_cycles(1);
        waited++;
      end
      if (waited >= 400) begin
        fail("read and write offered together did not both complete");
        break;
      end
      written = write_results.pop_front();
      taken = read_results.pop_front();
      if (written.response !== OKAY || taken.response !== OKAY) fail("read and write offered together not OKAY");
      accepted = written.address_cycle > written.data_cycle ? written.address_cycle : written.data_cycle;
      if (taken.address_cycle <= accepted) begin
        if (taken.data !== old_value) fail($sformatf("read accepted with the write returned %h, expected the old %h", taken.data, old_value));
      end else begin
        if (taken.data !== new_value) fail($sformatf("read after the write returned %h, expected %h", taken.data, new_value));
      end
      note($sformatf("read at clk_ctl cycle %0d, write at %0d and %0d, read gave %h", taken.address_cycle, written.address_cycle, written.data_cycle, taken.data));
    end

    // Writes offered at the response of a write that changes HASH_SEL, and of writes that do not
    check_write_spacing('{HASH_SEL, 32'h0000_1105, 4'hF, 0, 0, 0}, '{HASH_SEL, 32'h0000_0A03, 4'hF, 0, 0, 0}, 1);
    check_write_spacing('{HASH_SEL, 32'h0000_1105, 4'hF, 0, 2, 0}, '{INIT_CREDITS, INIT_CREDITS_RESET, 4'hF, 0, 0, 0}, 1);
    check_write_spacing('{HASH_SEL, 32'h0000_1105, 4'hF, 0, 0, 0}, '{HASH_SEL, 32'h0000_0A03, 4'hF, 0, 0, 0}, 0);
    check_write_spacing('{INIT_CREDITS, INIT_CREDITS_RESET, 4'hF, 0, 0, 0}, '{HASH_SEL, 32'h0000_1105, 4'hF, 0, 0, 0}, 0);
    check_write_spacing('{HASH_SEL, 32'hFFFF_FFFF, 4'h0, 2, 0, 0}, '{INIT_CREDITS, INIT_CREDITS_RESET, 4'hF, 0, 0, 0}, 0);
    reg_check(HASH_SEL, 32'h0000_1105);
    reg_check(INIT_CREDITS, INIT_CREDITS_RESET);
    note("a HASH_SEL change held the next write to the fourth clk_ctl edge, other writes held nothing");
    set_hash(HASH_SEL_RESET);

    // Packet counters
    for (int vault = 0; vault < vault_total; vault++) begin
      for (int count = 0; count <= vault; count++) queue_good(count % LINKS, vault, random_range(1, 5));
    end
    wait_delivered(4000);
    core_cycles(20);
    check_status();
    note("PKT_COUNT matches the packets delivered to each vault");

    // Credits beyond the pool
    vault_extra[3] = 1;
    vault_extra[12] = 1;
    core_cycles(30);
    pool_error_model = 32'h0000_1008;
    reg_check(POOL_ERROR, pool_error_model);
    probe_pool(0, 3, pool_size + 1);
    vault_keep[3] = 0;
    note("excess vault credits set POOL_ERROR and were dropped");

    // Steering by a new HASH_SEL
    wait_delivered(2000);
    set_hash(32'h0000_1A0C);
    for (int count = 0; count < 8 * link_total; count++) queue_good(count % LINKS, random_range(0, VAULTS - 1), random_range(1, 5));
    wait_delivered(3000);
    hash_now = hash_model;
    reg_read(HASH_SEL, data, response);
    if (data !== hash_now) fail($sformatf("HASH_SEL reads %h, expected %h", data, hash_now));
    drain_and_check();
  endtask

  // Keep register traffic going across a reset
  bit axi_loop_run;
  int axi_loop_count;

  task automatic axi_loop();
    logic [31:0] data;
    logic [1:0] response;
    while (axi_loop_run) begin

      // Give way to the run's own accesses
      while (axi_waiters > 0) core_cycles(1);
      case (random_range(0, 4))
        0: reg_write(INIT_CREDITS, INIT_CREDITS_RESET);
        1: begin
          reg_read(HASH_SEL, data, response);
          if (response !== OKAY) fail("HASH_SEL read not OKAY");
        end
        2: begin
          reg_read(LINK_ERROR, data, response);
          if (response !== OKAY) fail("LINK_ERROR read not OKAY");
        end
        3: begin
          reg_read(PKT_COUNT + 12'(4 * random_range(0, 15)), data, response);
          if (response !== OKAY) fail("PKT_COUNT read not OKAY");
        end
        default: begin
          reg_read(INIT_CREDITS, data, response);
          if (response !== OKAY || data !== INIT_CREDITS_RESET) fail($sformatf("INIT_CREDITS read %h %b", data, response));
        end
      endcase
      axi_loop_count++;
    end
  endtask

  task automatic queue_mixed(int link, int count, int shortest);
    for (int index = 0; index < count; index++) queue_good(link, random_range(0, VAULTS - 1), random_range(shortest, 5));
  endtask

  task automatic run_reset_core();
    int finished;
    set_all_vault_delays(1, 6);
    for (int vault = 0; vault < 6; vault++) set_vault_delay(vault, 20, 40);
    set_hash(32'h0000_0D03);
    for (int link = 0; link < 3; link++) host_junk[link] = 1;
    host_junk[3] = 1;
    for (int link = 0; link < 3; link++) queue_mixed(link, 100, 3);
    axi_loop_run = 1;
    fork
      axi_loop();
    join_none

    // Assert in mid-packet with link 3 idle
    core_cycles(150);
    while (host_current[0] < 0 || host_index[0] == 0) core_cycles(1);
    assert_core_reset();
    note("rst_core_n asserted in mid-traffic, link 3 idle");
    core_cycles(30);
    reg_check(PKT_COUNT + 12'h008, 32'h0);
    reg_check(LINK_ERROR, 32'h0);
    reg_write(HASH_SEL, 32'h0000_1F1F);
    reg_check(HASH_SEL, HASH_SEL_RESET);
    reg_write(INIT_CREDITS, 32'h0000_0007);
    reg_check(INIT_CREDITS, INIT_CREDITS_RESET);
    core_cycles(10);
    release_core_reset();
    note("rst_core_n released, hosts wait for credits");
    core_cycles(76);
    for (int link = 0; link < link_total; link++) begin
      if (!host_credit_seen[link]) fail($sformatf("link %0d returned no credit within 64 link cycles of the core release", link));
    end

    // Every host sends at its first credit
    for (int link = 0; link < link_total; link++) queue_mixed(link, 40, 1);
    wait_hosts_idle(8000);
    axi_loop_run = 0;
    finished = axi_loop_count;
    core_cycles(400);
    note($sformatf("%0d register transfers completed across the reset", finished));
    reg_check(HASH_SEL, HASH_SEL_RESET);

    // Cut off a packet at every vault, four vaults at a time, with the shortest core reset
    set_all_vault_delays(1, 4);
    for (int round = 0; round < 4; round++) begin
      bit streaming;
      int waited;

      // Hold one vault for each link and queue three five-flit packets behind its empty pool
      wait_credits_returned(3000);
      wait_full_windows(200);
      for (int link = 0; link < link_total; link++) begin
        vault_keep[4 * link + round] = 99;
        for (int count = 0; count < pool_size; count++) queue_good(link, 4 * link + round, 1);
      end
      wait_delivered(2000);
      for (int link = 0; link < link_total; link++) begin
        repeat (3) queue_good(link, 4 * link + round, 5);
      end
      wait_hosts_idle(2000);
      core_cycles(40);

      // Release the four vaults and reset once all of them show a flit
      for (int link = 0; link < link_total; link++) vault_keep[4 * link + round] = 0;
      waited = 0;
      do begin
        core_cycles(1);
        #(CORE_READ);
        waited++;
        streaming = 1;
        for (int link = 0; link < link_total; link++) if (!vault_valid[4 * link + round]) streaming = 0;
      end while (!streaming && waited < 100);
      if (!streaming) fail($sformatf("vaults %0d, %0d, %0d and %0d never received flits together", round, round + 4, round + 8, round + 12));
      assert_core_reset();
      repeat (10) core_edge();
      release_core_reset();
      note($sformatf("rst_core_n pulsed for 10 core cycles while vaults %0d, %0d, %0d and %0d received packets", round, round + 4, round + 8, round + 12));
    end
    core_cycles(100);
    for (int link = 0; link < link_total; link++) queue_mixed(link, 20, 1);
    wait_hosts_idle(4000);
    drain_and_check();
  endtask

  task automatic run_reset_link();
    set_all_vault_delays(1, 6);
    for (int vault = 0; vault < 8; vault++) set_vault_delay(vault, 20, 40);
    for (int link = 0; link < link_total; link++) queue_mixed(link, 40, 3);
    core_cycles(200);
    for (int link = 0; link < link_total; link++) begin
      queue_mixed(link, 20, 2);
      while (host_current[link] < 0 || host_index[link] == 0) core_cycles(1);
      pulse_link_reset(link, 8 + link, 1);
      core_cycles(150);
    end
    wait_hosts_idle(8000);
    for (int link = 0; link < link_total; link++) begin
      wait_credits_returned(6000);
      long_flush(link);
    end
    drain_and_check();
  endtask

  // Reset a link with a five-flit packet starting and a full queue at a vault with an empty pool
  task automatic long_flush(int link);
    localparam int STUCK = 13;
    localparam int TRANSFER = 14;
    int other;
    int backlog [$];
    int late_id;
    other = (link + 1) % LINKS;

    // Empty the pool of STUCK and leave four credits at TRANSFER
    set_all_vault_delays(1, 4);
    vault_keep[STUCK] = 99;
    vault_keep[TRANSFER] = 99;
    for (int count = 0; count < pool_size; count++) queue_good(other, STUCK, 1);
    for (int count = 0; count < pool_size - 4; count++) queue_good(other, TRANSFER, 1);
    wait_delivered(2000);

    // Fill the queue for STUCK behind a five-flit packet
    queue_good(link, TRANSFER, 5);
    for (int count = 0; count < 16; count++) backlog.push_back(queue_packet(link, STUCK, 1));
    wait_hosts_idle(2000);
    core_cycles(60);

    // Cover the five-flit packet and reset the link as its match is made
    vault_keep[TRANSFER] = vault_occupancy[TRANSFER] - 1;
    while (vault_occupancy[TRANSFER] > vault_keep[TRANSFER]) core_cycles(1);
    fork
      pulse_link_reset(link, 8, 0);
      begin
        wait (!rst_lnk_n[link]);
        late_id = queue_packet(link, STUCK, 1);
      end
    join

    // STUCK had no credit, so none of the backlog can have been matched
    foreach (backlog[index]) begin
      if (packets[backlog[index]].state == DELIVERED) fail($sformatf("packet %0d reached vault %0d with no credit", backlog[index], STUCK));
      packets[backlog[index]].state = DROPPED;
    end
    note($sformatf("link %0d reset during a long flush, a packet for the flushed queue sent at the first credit", link));
    wait_hosts_idle(500);
    core_cycles(100);
    vault_keep[STUCK] = 0;
    vault_keep[TRANSFER] = 0;
    wait_delivered(2000);
    if (packets[late_id].state != DELIVERED) fail($sformatf("packet %0d sent by link %0d after its reset was lost", late_id, link));
  endtask

  task automatic run_reset_ctl();
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    set_all_vault_delays(1, 10);
    set_hash(32'h0000_1206);
    reg_write(INIT_CREDITS, 32'h0000_0020);
    pool_size = 32;
    for (int link = 0; link < link_total; link++) queue_mixed(link, 80, 1);
    core_cycles(200);

    // Reset with a read outstanding
    read_requests.push_back('{PKT_COUNT + 12'h008, 0, 40});
    waited = 0;
    while (!(read_active && ar_done) && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 200) fail("read before rst_ctl_n was not accepted");
    ctl_reset(0);
    note("rst_ctl_n asserted with a read outstanding");
    while (read_results.size() == 0) core_cycles(1);
    void'(read_results.pop_front());
    core_cycles(20);

    // Access in the first clk_ctl cycle after release
    read_requests.push_back('{HASH_SEL, 0, 0});
    write_requests.push_back('{INIT_CREDITS, 32'h0000_0020, 4'hF, 0, 0, 0});
    ctl_reset(1);
    note("rst_ctl_n released with a read and a write offered at once");
    waited = 0;
    while ((read_results.size() == 0 || write_results.size() == 0) && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 400) begin
      fail("access after rst_ctl_n release did not complete");
    end else begin
      read_result_t taken;
      write_result_t written;
      taken = read_results.pop_front();
      written = write_results.pop_front();
      if (taken.response !== OKAY || taken.data !== hash_model) fail($sformatf("HASH_SEL after rst_ctl_n reads %h %b", taken.data, taken.response));
      if (written.response !== OKAY) fail("write after rst_ctl_n not OKAY");
    end
    reg_check(INIT_CREDITS, 32'h0000_0020);

    // Reset with a write half done
    write_requests.push_back('{INIT_CREDITS, 32'h0000_0030, 4'hF, 0, 60, 0});
    core_cycles(20);
    ctl_reset(0);
    while (write_results.size() == 0) core_cycles(1);
    void'(write_results.pop_front());
    core_cycles(20);
    ctl_reset(1);
    reg_check(INIT_CREDITS, 32'h0000_0020);
    note("rst_ctl_n with a write half done, registers kept");
    wait_hosts_idle(8000);
    drain_and_check();
  endtask

  task automatic run_hash_reset();
    set_all_vault_delays(1, 6);
    set_hash(32'h0000_0511);
    for (int link = 0; link < link_total; link++) queue_mixed(link, 30, 1);
    core_cycles(100);
    pulse_link_reset(2, 10, 1);
    wait_hosts_idle(6000);
    wait_delivered(2000);
    for (int link = 0; link < link_total; link++) queue_mixed(link, 20, 1);
    wait_delivered(4000);
    note("link 2 steers by HASH_SEL after its own reset");
    ctl_reset(0);
    core_cycles(30);
    ctl_reset(1);
    reg_check(HASH_SEL, 32'h0000_0511);
    for (int link = 0; link < link_total; link++) queue_mixed(link, 20, 1);
    wait_delivered(4000);
    note("every link steers by HASH_SEL after rst_ctl_n");
    set_hash(32'h0000_1E00);
    pulse_link_reset(0, 8, 0);
    for (int link = 0; link < link_total; link++) queue_mixed(link, 20, 1);
    wait_delivered(4000);
    note("new HASH_SEL in force on every link, also after rst_lnk0_n");
    drain_and_check();
  endtask

  task automatic run_random();
    for (int vault = 0; vault < vault_total; vault++) begin
      int low;
      low = random_range(0, 20);
      set_vault_delay(vault, low, low + random_range(0, 30));
    end
    for (int link = 0; link < link_total; link++) begin
      for (int count = 0; count < 120; count++) begin
        int id;
        id = queue_packet(link, random_range(0, VAULTS - 1), random_range(1, 5), random32() % 4 == 0 ? random_range(1, 8) : 0);
        for (int index = 1; index < packets[id].flits; index++) begin
          if (random32() % 8 == 0) packets[id].stall[index] = random_range(1, 3);
        end
      end
    end
    note("120 random packets queued on each link");
    wait_hosts_idle(10000);
    wait_credits_returned(6000);

    // Empty every pool at a small INIT_CREDITS
    pool_size = random_range(5, 6);
    reg_write(INIT_CREDITS, 32'(pool_size));
    for (int vault = 0; vault < vault_total; vault++) begin
      vault_keep[vault] = 99;
      for (int count = 0; count < pool_size; count++) queue_good(vault % LINKS, vault, 1);
    end
    wait_delivered(2000);

    // Queue heads of two and three flits on every link for every vault
    for (int round = 0; round < 4; round++) begin
      for (int link = 0; link < link_total; link++) begin
        for (int vault = 0; vault < vault_total; vault++) begin
          queue_good(link, vault, random_range(2, 3), random32() % 8 == 0 ? random_range(1, 6) : 0);
        end
      end
    end
    wait_hosts_idle(4000);

    // Return the credits slowly, so that every pool climbs from zero
    for (int vault = 0; vault < vault_total; vault++) begin
      int low;
      low = random_range(6, 20);
      set_vault_delay(vault, low, low + random_range(0, 20));
      vault_spacing[vault] = random_range(4, 8);
      vault_keep[vault] = 0;
    end
    note($sformatf("INIT_CREDITS %0d, 64 packets of two or three flits waiting on each link, credits returned slowly", pool_size));
    wait_delivered(6000);
    drain_and_check();
  endtask

  `include "reedmace_tb_directed.svh"

  // Main sequence

  initial begin
    errors = 0;
    max_errors = 1;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    seed_random(seed);

    // Start every bench variable from a known value
    core_cycle = 0;
    core_edge_time = 0;
    powered_up = 0;
    ctl_ready_checks = 0;
    hash_model = HASH_SEL_RESET;
    link_error_model = 0;
    pool_error_model = 0;
    pool_size = int'(INIT_CREDITS_RESET);
    next_id = 1;
    expected_open = 0;
    measuring = 0;
    latency_max = 0;
    latency_limit = 0;
    age_limit = 3000;
    ctl_phase_last = 0;
    ctl_edge = 0;
    ctl_next = 0;
    phase_hold_allowed = 1;
    phase_holds = 0;
    ctl_cycle = 0;
    core_reset_edges = 0;
    rst_ctl_request = 0;
    axi_lock = 0;
    axi_waiters = 0;
    ctl_reset_edges = 0;
    write_active = 0;
    read_active = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    aw_handshake = 0;
    w_handshake = 0;
    b_handshake = 0;
    ar_handshake = 0;
    r_handshake = 0;
    b_waiting = 0;
    r_waiting = 0;
    write_now = '{12'h0, 32'h0, 4'h0, 0, 0, 0};
    aw_present = -1;
    w_present = -1;
    ar_present = -1;
    read_now = '{12'h0, 0, 0};
    axi_loop_run = 0;
    axi_loop_count = 0;
    for (int link = 0; link < link_total; link++) begin
      host_credits[link] = 0;
      host_current[link] = -1;
      host_index[link] = 0;
      host_wait[link] = 0;
      host_junk[link] = 0;
      host_sop_id[link] = -1;
      host_credit_seen[link] = 0;
      host_starved[link] = 0;
      host_sent[link] = 0;
      own_reset_edges[link] = 0;
      core_reset_link_edges[link] = 0;
      host_offered[link] = 0;
      host_accepted[link] = 0;
      link_cycle[link] = 0;
    end
    for (int vault = 0; vault < vault_total; vault++) begin
      vault_delay_min[vault] = 1;
      vault_delay_max[vault] = 4;
      vault_keep[vault] = 0;
      vault_allow[vault] = 0;
      vault_spacing[vault] = 0;
      vault_extra[vault] = 0;
      vault_occupancy[vault] = 0;
      vault_last_credit[vault] = 0;
      vault_in_packet[vault] = 0;
      vault_flits[vault] = 0;
      vault_length[vault] = 0;
      delivered_count[vault] = 0;
      committed_count[vault] = 0;
      grant_model[vault] = 0;
    end
    for (int link = 0; link < link_total; link++) begin
      accept_model[link] = 0;
      stair_vault[link] = -1;
      stair_sent[link] = 0;
      for (int vault = 0; vault < vault_total; vault++) queue_count[link][vault] = 0;
    end
    grant_check_on = 0;
    accept_check_link = -1;
    stair_filling = 0;
    hash_change_on = 0;
    hash_before = HASH_SEL_RESET;
    hash_change_start = 0;
    hash_change_settled = 0;
    header_log_on = 0;
    for (int vault = 0; vault < vault_total; vault++) vault_reset_credit[vault] = 0;

    // Ports held at power-up
    rst_core_n = 0;
    rst_ctl_n = 0;
    rst_lnk_n = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;

    note($sformatf("seed %0d, clk_core period %0.3f ns", seed, period_ns));
    power_up();
    run_started = 1;
    wait (run_finished);
    report_gates();
    if (errors == 0) begin
      note($sformatf("done after %0d core cycles", core_cycle));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d error(s)", test_name, errors);
    end
    $finish;
  end

  // One process for each run

  bit run_started = 0;
  bit run_finished = 0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      run_latency();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "mixed") begin
      run_mixed();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "hot_vault") begin
      run_hot_vault();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "starve") begin
      run_starve();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bad_packets") begin
      run_bad_packets();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      run_registers();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_link") begin
      run_reset_link();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_ctl") begin
      run_reset_ctl();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "hash_reset") begin
      run_hash_reset();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      run_random();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    case (test_name)
      "two_links_one_vault": run_two_links_one_vault();
      "credit_with_match": run_credit_with_match();
      "write_in_traffic": run_write_in_traffic();
      "link_reset_in_traffic": run_link_reset_in_traffic();
      "core_reset_in_traffic": run_core_reset_in_traffic();
      "ctl_reset_in_traffic": run_ctl_reset_in_traffic();
      "link_reset_after_tail": run_link_reset_after_tail();
      "init_credits_min": run_init_credits_min();
      "credit_in_flight": run_credit_in_flight();
      "hash_skew_at_release": run_hash_skew_at_release();
      "hash_skew_back_to_back": run_hash_skew_back_to_back();
      default: ;
    endcase
    if (test_name inside {directed_runs}) run_finished = 1;
  end

  initial begin
    wait (run_started);
    if (!(test_name inside {"workload", "latency", "mixed", "hot_vault", "starve", "bad_packets", "registers", "reset_core", "reset_link", "reset_ctl", "hash_reset", "random"}) && !(test_name inside {directed_runs})) begin
      fail($sformatf("unknown run %s", test_name));
      run_finished = 1;
    end
  end

  // Watchdog
  initial begin
    int limit;
    limit = 60000;
    void'($value$plusargs("watchdog_ns=%d", limit));
    #(limit * 1.0ns);
    $display("ERROR: watchdog expired after %0d ns", limit);
    $display("BENCH FAIL %s watchdog", test_name);
    $finish;
  end

endmodule
