// Directed runs where requests meet

  string directed_runs [6] = '{"two_links_one_vault", "credit_with_match", "write_in_traffic",
                               "link_reset_in_traffic", "core_reset_in_traffic", "ctl_reset_in_traffic"};

  // Background traffic
  bit      background_on;
  bit      background_link [LINKS];
  bit      background_avoid [VAULTS];
  int      background_shortest;

  task automatic background_traffic();
    while (background_on) begin
      for (int link = 0; link < link_total; link++) begin
        if (!background_link[link]) continue;
        while (host_queue[link].size() < 2) begin
          int vault;
          do vault = random_range(0, VAULTS - 1); while (background_avoid[vault]);
          queue_good(link, vault, random_range(background_shortest, 5));
        end
      end
      core_cycles(1);
    end
  endtask

  task automatic start_background(int skip_a, int skip_b, int shortest);
    for (int link = 0; link < link_total; link++) background_link[link] = (link != skip_a && link != skip_b);
    background_shortest = shortest;
    background_on = 1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background();
    background_on = 0;
    for (int vault = 0; vault < vault_total; vault++) background_avoid[vault] = 0;
    core_cycles(2);
  endtask

  task automatic wait_packets(int ids [$], int limit, string what);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1;
      foreach (ids[index]) if (packets[ids[index]].state != DELIVERED) done = 0;
      if (!done) begin
        core_cycles(1);
        waited++;
      end
    end while (!done && waited <= limit);
    if (!done) fail($sformatf("%s not delivered within %0d core cycles", what, limit));
  endtask

  task automatic wait_link_idle(int link, int limit);
    int waited;
    waited = 0;
    while ((host_queue[link].size() > 0 || host_current[link] >= 0) && waited <= limit) begin
      core_cycles(1);
      waited++;
    end
    if (waited > limit) fail($sformatf("host %0d could not send its packets in time", link));
  endtask

  // Wait until a vault holds no slot, then take its whole pool from one link with the credits held
  task automatic empty_pool(int vault, int link);
    int ids [$];
    int waited;
    waited = 0;
    while ((vault_occupancy[vault] != 0 || vault_in_packet[vault]) && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(4);
    vault_keep[vault] = 99;
    for (int count = 0; count < pool_size; count++) ids.push_back(queue_packet(link, vault, 1));
    wait_packets(ids, 2000, $sformatf("packets that empty the pool of vault %0d", vault));
  endtask

  function automatic void clear_header_log(int vault);
    header_cycle_log[vault].delete();
    header_id_log[vault].delete();
  endfunction

  // Count deliveries to a vault with its credits held
  task automatic count_with_credits_held(int vault, int link, int offered, int expected, string what);
    int start_count;
    int ids [$];
    vault_keep[vault] = 99;
    start_count = delivered_count[vault];
    for (int count = 0; count < offered; count++) ids.push_back(queue_packet(link, vault, 1));
    wait_link_idle(link, 2000);
    core_cycles(150);
    if (delivered_count[vault] - start_count != expected) begin
      fail($sformatf("%s: vault %0d took %0d packets with its credits held, expected %0d", what, vault, delivered_count[vault] - start_count, expected));
    end else begin
      note($sformatf("%s: vault %0d took exactly %0d packets with its credits held", what, vault, expected));
    end
  endtask

  function automatic bit same_links(int first [$], int second [$]);
    foreach (first[index]) if (first[index] != second[index]) return 0;
    return 1;
  endfunction

  // Two links to one vault

  task automatic run_two_links_one_vault();
    localparam int CONTENDED = 10;
    int pairs [6][2];
    int fillers [5];
    int sets [5][$];
    pairs = '{'{0, 1}, '{1, 2}, '{2, 3}, '{3, 0}, '{0, 2}, '{1, 3}};
    set_all_vault_delays(1, 4);
    header_log_on = 1;

    // Send from two links in one link cycle to a vault whose pool covers both
    for (int pair = 0; pair < 6; pair++) begin
      for (int turn = 0; turn < 2; turn++) begin
        int vault;
        int links [2];
        int ids [2];
        int lengths [2];
        int first;
        vault = (3 + 5 * pair + turn) % VAULTS;
        links = '{pairs[pair][turn], pairs[pair][1 - turn]};
        lengths = '{1 + (pair + 2 * turn) % 5, 5 - (pair + turn) % 5};
        wait_delivered(600);
        clear_header_log(vault);
        for (int index = 0; index < 2; index++) ids[index] = queue_packet(links[index], vault, lengths[index]);
        wait_delivered(600);
        if (packets[ids[0]].header_sample - packets[ids[1]].header_sample >= LINK_PERIOD ||
            packets[ids[1]].header_sample - packets[ids[0]].header_sample >= LINK_PERIOD) begin
          fail($sformatf("headers of links %0d and %0d were not sampled in one link cycle", links[0], links[1]));
        end
        if (packets[ids[0]].state != DELIVERED || packets[ids[1]].state != DELIVERED || header_id_log[vault].size() != 2) begin
          fail($sformatf("vault %0d did not take both packets of links %0d and %0d once", vault, links[0], links[1]));
          continue;
        end

        // Either order, one packet after the other
        first = header_id_log[vault][0] == ids[0] ? 0 : 1;
        if (header_cycle_log[vault][1] - header_cycle_log[vault][0] < lengths[first]) begin
          fail($sformatf("vault %0d started the second packet %0d cycles after a %0d-flit packet", vault, header_cycle_log[vault][1] - header_cycle_log[vault][0], lengths[first]));
        end
        note($sformatf("links %0d and %0d sent %0d and %0d flits to vault %0d in one link cycle, link %0d came first",
                       links[0], links[1], lengths[0], lengths[1], vault, links[first]));
      end
    end

    // All four links in one link cycle
    begin
      int ids [$];
      wait_delivered(600);
      clear_header_log(CONTENDED);
      for (int link = 0; link < link_total; link++) ids.push_back(queue_packet(link, CONTENDED, 2 + link));
      wait_delivered(600);
      if (header_id_log[CONTENDED].size() != 4) fail($sformatf("vault %0d took %0d of the four packets", CONTENDED, header_id_log[CONTENDED].size()));
      for (int index = 1; index < header_cycle_log[CONTENDED].size(); index++) begin
        if (header_cycle_log[CONTENDED][index] - header_cycle_log[CONTENDED][index - 1] < packets[header_id_log[CONTENDED][index - 1]].flits) begin
          fail($sformatf("vault %0d packets overlap at core cycle %0d", CONTENDED, header_cycle_log[CONTENDED][index]));
        end
      end
      note($sformatf("four links sent to vault %0d in one link cycle, each packet arrived whole", CONTENDED));
    end

    // Let the packets wait behind an empty pool, so that the grant pointer decides
    fillers = '{3, 1, 2, 3, 1};
    sets[0] = '{1, 2};
    sets[1] = '{1, 2};
    sets[2] = '{0, 3};
    sets[3] = '{0, 3};
    sets[4] = '{0, 1, 2, 3};
    for (int round = 0; round < 5; round++) begin
      int ids [LINKS];
      int expected [$];
      int seen [$];
      int pointer;
      bit waiting [LINKS];
      wait_credits_returned(3000);
      empty_pool(CONTENDED, fillers[round]);
      for (int link = 0; link < link_total; link++) waiting[link] = 0;
      foreach (sets[round][index]) begin
        ids[sets[round][index]] = queue_packet(sets[round][index], CONTENDED, 3);
        waiting[sets[round][index]] = 1;
      end
      wait_hosts_idle(600);
      core_cycles(80);
      foreach (sets[round][index]) begin
        if (packets[ids[sets[round][index]]].state == DELIVERED) fail($sformatf("vault %0d took a packet with an empty pool", CONTENDED));
      end

      // The pointer stands one past the filler link
      pointer = (fillers[round] + 1) % LINKS;
      for (int count = 0; count < sets[round].size(); count++) begin
        for (int step = 0; step < LINKS; step++) begin
          if (waiting[(pointer + step) % LINKS]) begin
            expected.push_back((pointer + step) % LINKS);
            waiting[(pointer + step) % LINKS] = 0;
            pointer = (pointer + step + 1) % LINKS;
            break;
          end
        end
      end
      clear_header_log(CONTENDED);
      vault_keep[CONTENDED] = 0;
      wait_delivered(1000);
      foreach (header_id_log[CONTENDED][index]) seen.push_back(packets[header_id_log[CONTENDED][index]].link);
      if (seen.size() != expected.size() || !same_links(seen, expected)) begin
        fail($sformatf("vault %0d with its grant pointer at link %0d took links %p, expected %p", CONTENDED, (fillers[round] + 1) % LINKS, seen, expected));
      end else begin
        note($sformatf("grant pointer at link %0d, links %p waiting, vault %0d took them in order %p", (fillers[round] + 1) % LINKS, sets[round], CONTENDED, seen));
      end
    end
    header_log_on = 0;
    drain_and_check();
  endtask

  // Credit and match at one pool

  task automatic run_credit_with_match();
    localparam int HELD = 6;
    localparam int CALIBRATE = 13;
    int gaps [6];
    int ids [$];
    longint credit_cycle [$];
    longint offset;
    longint match_offset;
    int trials [12];
    int expected_count [VAULTS];
    int coincident;
    gaps = '{1, 2, 1, 3, 1, 4};
    trials = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12};
    set_all_vault_delays(1, 4);
    header_log_on = 1;

    // Empty the pool and queue eight one-flit packets behind it
    empty_pool(HELD, 3);
    for (int count = 0; count < 8; count++) ids.push_back(queue_packet(1, HELD, 1));
    wait_hosts_idle(600);
    core_cycles(80);
    foreach (ids[index]) if (packets[ids[index]].state == DELIVERED) fail($sformatf("vault %0d took packet %0d with an empty pool", HELD, ids[index]));
    clear_header_log(HELD);

    // Return seven credits, some in consecutive cycles, so that a credit lands on the edge that charges a match
    core_edge();
    for (int count = 0; count < 7; count++) begin
      if (count > 0) repeat (gaps[count - 1]) core_edge();
      vault_allow[HELD] = 1;
      credit_cycle.push_back(core_cycle);
      #(CORE_READ - RESET_DRIVE);
      if (vault_credit[HELD] !== 1) fail($sformatf("vault %0d credit not presented in core cycle %0d", HELD, core_cycle));
    end
    core_cycles(60);
    if (header_cycle_log[HELD].size() != 7) begin
      fail($sformatf("vault %0d took %0d packets for 7 credits", HELD, header_cycle_log[HELD].size()));
    end else begin
      offset = header_cycle_log[HELD][0] - credit_cycle[0];
      for (int index = 1; index < 7; index++) begin
        if (header_cycle_log[HELD][index] - credit_cycle[index] != offset) begin
          fail($sformatf("credit of core cycle %0d gave a header at cycle %0d, %0d cycles later, the first credit took %0d",
                         credit_cycle[index], header_cycle_log[HELD][index], header_cycle_log[HELD][index] - credit_cycle[index], offset));
        end
      end
      note($sformatf("each credit let one packet through, its header %0d core cycles after the credit, also credits in consecutive cycles", offset));
    end
    if (packets[ids[7]].state == DELIVERED) fail($sformatf("vault %0d took an eighth packet for 7 credits", HELD));
    vault_allow[HELD] = 1;
    ids = ids[7:7];
    wait_packets(ids, 200, "the packet released by the eighth credit");
    vault_keep[HELD] = 0;

    // Find when an idle vault matches a packet sent from an idle link
    wait_credits_returned(3000);
    clear_header_log(CALIBRATE);
    core_edge();
    begin
      longint sent;
      sent = core_cycle;
      ids.delete();
      ids.push_back(queue_packet(2, CALIBRATE, 1));
      wait_packets(ids, 200, "the calibration packet");
      match_offset = header_cycle_log[CALIBRATE][0] - sent - offset + 2;
    end

    // Present a credit beyond the pool near the match of a packet to an idle vault
    coincident = 0;
    foreach (trials[index]) begin
      int vault;
      longint sent;
      longint credit_at;
      longint header;
      bit early;
      vault = trials[index];
      clear_header_log(vault);
      vault_keep[vault] = 99;
      core_edge();
      sent = core_cycle;
      ids.delete();
      ids.push_back(queue_packet(2, vault, 1));
      credit_at = sent + match_offset - 1 + (index % 5) - 2;
      while (core_cycle < credit_at) core_edge();
      vault_extra[vault] = 1;
      credit_at = core_cycle;
      wait_packets(ids, 200, $sformatf("trial packet to vault %0d", vault));
      if (header_cycle_log[vault].size() == 0) continue;
      header = header_cycle_log[vault][0];

      // The match charged the pool at edge header - offset + 3, and the credit arrives at edge credit_at + 2
      early = credit_at + 2 <= header - offset + 3;
      if (credit_at + 2 == header - offset + 3) coincident++;
      if (early) begin
        pool_error_model |= 32'h1 << vault;
        expected_count[vault] = pool_size - 1;
      end else begin
        expected_count[vault] = pool_size;
        vault_occupancy[vault]--;
        void'(vault_due[vault].pop_front());
      end
      note($sformatf("vault %0d: credit at edge %0d, match charge at edge %0d, %s",
                     vault, credit_at + 2, header - offset + 3, early ? "no slot held, credit dropped" : "slot held, credit taken"));
    end
    if (coincident == 0) fail("no credit beyond the pool arrived at the edge of a match");
    core_cycles(40);
    reg_check(POOL_ERROR, pool_error_model);

    // Show each pool by the packets that it still lets through with the credits held
    foreach (trials[index]) begin
      count_with_credits_held(trials[index], 0, pool_size + 1, expected_count[trials[index]],
                              $sformatf("pool after a credit beyond it"));
    end
    foreach (trials[index]) vault_keep[trials[index]] = 0;
    header_log_on = 0;
    note($sformatf("%0d of %0d credits beyond the pool arrived at the edge that charged a match", coincident, 12));
    drain_and_check();
  endtask

  // Register writes during traffic

  task automatic change_hash(logic [31:0] value, int traffic_cycles);
    write_result_t written;
    int waited;
    hash_before = hash_model;
    hash_model = value & 32'h0000_1F1F;
    hash_change_start = $realtime;
    hash_change_settled = 0;
    hash_change_on = 1;
    write_requests.push_back('{HASH_SEL, value, 4'hF, 0, 0, 0});
    waited = 0;
    while (write_results.size() == 0 && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    if (write_results.size() == 0) begin
      fail("HASH_SEL write during traffic got no response");
      return;
    end
    written = write_results.pop_front();
    if (written.response !== OKAY) fail("HASH_SEL write during traffic not OKAY");
    hash_change_settled = written.response_time + 16 * LINK_PERIOD;
    core_cycles(traffic_cycles);
    check_hash_change(written.accept_time);
  endtask

  // Headers sampled before the write must have used the old value
  function automatic void check_hash_change(realtime accepted);
    int strict;
    strict = 0;
    foreach (hash_loose_all[index]) begin
      packet_t packet;
      packet = packets[hash_loose_all[index]];
      if (packet.header_sample < accepted && packet.state == DELIVERED) begin
        strict++;
        if (packet.vault != vault_of(header_address(packet.flit[0]), hash_before)) begin
          fail($sformatf("packet %0d sampled %0.3f ns before the HASH_SEL write went to vault %0d with the new value",
                         packet.id, accepted - packet.header_sample, packet.vault));
        end
      end
    end
    note($sformatf("HASH_SEL %h to %h in traffic: %0d packets on the old vault, %0d on the new, %0d free (%0d of them sampled before the write)",
                   hash_before, hash_model, hash_old_count, hash_new_count, hash_loose_all.size(), strict));
  endfunction

  task automatic run_write_in_traffic();
    localparam int TARGET = 11;
    int ids [$];
    set_all_vault_delays(1, 8);

    // INIT_CREDITS raised while the vault holds six slots
    background_avoid[TARGET] = 1;
    start_background(0, -1, 1);
    vault_keep[TARGET] = 99;
    for (int count = 0; count < 6; count++) ids.push_back(queue_packet(0, TARGET, 1));
    wait_packets(ids, 600, "six packets to the target vault");
    core_cycles(20);
    pool_size = 24;
    reg_write(INIT_CREDITS, 32'd24);
    check_count_bounds(random_range(0, VAULTS - 1));
    count_with_credits_held(TARGET, 0, 22, 18, "INIT_CREDITS 24 written with 6 slots held");

    // INIT_CREDITS lowered below the slots held, then credits returned
    reg_write(INIT_CREDITS, 32'd8);
    for (int count = 0; count < 10; count++) ids.push_back(queue_packet(0, TARGET, 1));
    wait_link_idle(0, 2000);
    core_cycles(100);
    vault_allow[TARGET] = 20;
    count_with_credits_held(TARGET, 0, 0, 4, "INIT_CREDITS 8 written with 24 slots held, 20 credits returned");
    check_count_bounds(random_range(0, VAULTS - 1));
    stop_background();
    vault_keep[TARGET] = 0;
    wait_delivered(4000);
    reg_write(INIT_CREDITS, INIT_CREDITS_RESET);
    wait_credits_returned(3000);
    pool_size = int'(INIT_CREDITS_RESET);

    // HASH_SEL changed twice with all four links sending
    hash_loose_all.delete();
    hash_old_count = 0;
    hash_new_count = 0;
    start_background(-1, -1, 1);
    core_cycles(150);
    change_hash(32'h0000_0C02, 300);
    check_count_bounds(random_range(0, VAULTS - 1));
    hash_loose_all.delete();
    hash_old_count = 0;
    hash_new_count = 0;
    change_hash(HASH_SEL_RESET, 300);
    stop_background();
    wait_delivered(4000);
    hash_change_on = 0;
    drain_and_check();
  endtask

  // Resets in traffic

  task automatic run_link_reset_in_traffic();
    localparam int BLOCKED = 13;
    localparam int TRANSFER = 14;
    set_all_vault_delays(1, 6);

    // One stray flit on every link, so that each link reset must clear only its own bits
    for (int link = 0; link < link_total; link++) begin
      queue_good(link, 2 + link, 2);
      queue_bad(link, 2 + link, 1, 1, 0, 0);
      queue_good(link, 2 + link, 3);
    end
    wait_delivered(1000);
    link_error_model = 32'h1111 * STRAY;
    core_cycles(40);
    reg_check(LINK_ERROR, link_error_model);

    for (int link = 0; link < link_total; link++) begin
      int other;
      int partner;
      int transfer_id;
      int partial_id;
      int late_id;
      int backlog [$];
      int single [$];
      longint credit_start;
      longint reset_cycle;
      other = (link + 1) % LINKS;
      partner = (link + 2) % LINKS;
      wait_credits_returned(3000);
      background_avoid[BLOCKED] = 1;
      background_avoid[TRANSFER] = 1;
      background_avoid[link] = 1;
      start_background(link, other, 1);

      // A five-flit packet and three more behind two empty pools
      empty_pool(BLOCKED, other);
      empty_pool(TRANSFER, other);
      transfer_id = queue_packet(link, TRANSFER, 5);
      for (int count = 0; count < 3; count++) backlog.push_back(queue_packet(link, BLOCKED, 1 + count));
      wait_link_idle(link, 600);
      core_cycles(80);

      // A slow packet in progress at the link
      partial_id = queue_packet(link, link, 5);
      for (int index = 1; index < 5; index++) packets[partial_id].stall[index] = 5;
      while (!(host_current[link] == partial_id && host_index[link] > 0)) core_cycles(1);

      // Five credits in a row, so that the five-flit packet is matched at credit_start + 6, then reset in its transfer
      header_log_on = 1;
      clear_header_log(TRANSFER);
      core_edge();
      vault_allow[TRANSFER] = 5;
      credit_start = core_cycle;
      repeat (7) core_edge();
      if (host_current[link] != partial_id) fail($sformatf("link %0d packet %0d no longer in progress at the reset", link, partial_id));
      fork
        pulse_link_reset(link, 8, 1);
        begin
          wait (!rst_lnk_n[link]);
          #(RESET_DRIVE / 10);
          if (packets[transfer_id].state == OPTIONAL) begin
            packets[transfer_id].state = EXPECTED;
            expected_open++;
          end
          foreach (backlog[index]) packets[backlog[index]].state = DROPPED;
          late_id = queue_packet(link, partner, 2);
          reset_cycle = core_cycle;
          note($sformatf("rst_lnk%0d_n asserted %0d core cycles after the first of five credits", link, core_cycle - credit_start));
        end
      join

      // Transfer finished, backlog dropped, first packet after the reset delivered
      single = '{transfer_id};
      wait_packets(single, 400, $sformatf("link %0d packet in transfer at its reset", link));
      single = '{late_id};
      wait_packets(single, 600, $sformatf("link %0d packet sent at its first credit", link));
      if (header_cycle_log[TRANSFER].size() == 0 || header_cycle_log[TRANSFER][0] <= reset_cycle) begin
        fail($sformatf("link %0d packet %0d was not in transfer at its reset", link, transfer_id));
      end
      header_log_on = 0;
      if (packets[partial_id].state != DROPPED) fail($sformatf("link %0d packet in progress at its reset was not dropped", link));
      core_cycles(40);
      reg_check(LINK_ERROR, link_error_model);
      stop_background();
      vault_keep[BLOCKED] = 0;
      vault_keep[TRANSFER] = 0;
      wait_delivered(3000);
      foreach (backlog[index]) begin
        if (packets[backlog[index]].state == DELIVERED) fail($sformatf("link %0d packet %0d, queued behind an empty pool, survived the reset", link, backlog[index]));
      end
      wait_full_windows(300);
      note($sformatf("link %0d: packet in transfer finished, %0d queued packets and the one in progress dropped, window full again", link, backlog.size()));
    end
    drain_and_check();
  endtask

  task automatic run_core_reset_in_traffic();
    int cut [$];
    longint release_cycle;
    write_result_t written;
    logic [31:0] data;
    logic [1:0] response;
    set_all_vault_delays(2, 8);
    set_hash(32'h0000_0A03);
    pool_size = 24;
    reg_write(INIT_CREDITS, 32'd24);
    start_background(-1, -1, 3);
    core_cycles(200);

    // Assert with packets in transfer at three vaults and a packet in progress at link 0
    begin
      int waited;
      int busy;
      waited = 0;
      do begin
        core_cycles(1);
        #(CORE_READ);
        busy = 0;
        for (int vault = 0; vault < vault_total; vault++) if (vault_in_packet[vault] && vault_valid[vault]) busy++;
        waited++;
      end while (!(busy >= 3 && host_current[0] >= 0 && host_index[0] > 0) && waited < 2000);
      if (waited >= 2000) fail("never three vaults inside a packet with link 0 inside a packet");
    end
    background_on = 0;
    for (int link = 0; link < link_total; link++) host_junk[link] = 1;
    assert_core_reset();

    // Note the packets that the reset cuts off at the vault ports
    for (int vault = 0; vault < vault_total; vault++) begin
      int id;
      id = packet_id(vault_buffer[vault][0]);
      if (vault_in_packet[vault] && packets[id].state != DELIVERED) cut.push_back(id);
    end
    note($sformatf("rst_core_n asserted with %0d packets in transfer at vault ports", cut.size()));

    // Credits, flits and a register write while the core is in reset
    for (int vault = 0; vault < 4; vault++) vault_reset_credit[4 * vault + 1] = 3;
    reg_write(HASH_SEL, 32'h0000_1F1F);
    reg_check(HASH_SEL, HASH_SEL_RESET);
    reg_check(POOL_ERROR, 32'h0);
    core_cycles(10);
    for (int link = 0; link < link_total; link++) host_junk[link] = 0;
    release_core_reset();
    release_cycle = core_cycle;
    pool_size = 24;
    note("rst_core_n released");

    // Hosts send at their first credits
    for (int link = 0; link < link_total; link++) begin
      for (int count = 0; count < 6; count++) queue_good(link, random_range(0, VAULTS - 1), random_range(1, 5));
    end

    // A write in the core hold may be lost, one after it must take effect
    write_requests.push_back('{INIT_CREDITS, 32'd24, 4'hF, 0, 0, 0});
    while (write_results.size() == 0) core_cycles(1);
    written = write_results.pop_front();
    reg_read(INIT_CREDITS, data, response);
    if (written.response !== OKAY || response !== OKAY || !(data inside {INIT_CREDITS_RESET, 32'd24})) begin
      fail($sformatf("INIT_CREDITS write %0d core cycles after the release answered %b and reads %h", written.accept_core_cycle - release_cycle, written.response, data));
    end else begin
      note($sformatf("INIT_CREDITS write %0d core cycles after the release answered OKAY and reads %0d", written.accept_core_cycle - release_cycle, data));
    end
    while (core_cycle < release_cycle + 33) core_cycles(1);
    write_requests.push_back('{INIT_CREDITS, 32'd20, 4'hF, 0, 0, 0});
    while (write_results.size() == 0) core_cycles(1);
    written = write_results.pop_front();
    reg_read(INIT_CREDITS, data, response);
    if (written.response !== OKAY || data !== 32'd20) begin
      fail($sformatf("INIT_CREDITS write %0d core cycles after the release answered %b and reads %h, expected 00000014", written.accept_core_cycle - release_cycle, written.response, data));
    end else begin
      note($sformatf("INIT_CREDITS write %0d core cycles after the release took effect", written.accept_core_cycle - release_cycle));
    end
    wait_delivered(4000);
    foreach (cut[index]) begin
      if (packets[cut[index]].state == DELIVERED) fail($sformatf("packet %0d, cut off by the core reset, reached a vault again", cut[index]));
    end

    // Pools start from the new INIT_CREDITS and ignored the credits of the reset
    wait_credits_returned(3000);
    reg_check(POOL_ERROR, 32'h0);
    pool_size = 20;
    for (int vault = 0; vault < 4; vault++) count_with_credits_held(4 * vault + 1, vault, 22, 20, "after the core reset");
    for (int vault = 0; vault < 4; vault++) vault_keep[4 * vault + 1] = 0;
    wait_delivered(2000);
    reg_write(INIT_CREDITS, INIT_CREDITS_RESET);
    wait_credits_returned(3000);
    pool_size = int'(INIT_CREDITS_RESET);
    drain_and_check();
  endtask

  task automatic run_ctl_reset_in_traffic();
    write_result_t written;
    read_result_t taken;
    int waited;
    realtime asserted;
    set_all_vault_delays(1, 6);
    pool_size = 20;
    reg_write(INIT_CREDITS, 32'd20);
    hash_loose_all.delete();
    hash_old_count = 0;
    hash_new_count = 0;
    start_background(-1, -1, 1);
    core_cycles(150);

    // A HASH_SEL write taken in with its response not yet taken, and a read outstanding
    hash_before = hash_model;
    hash_model = 32'h0000_0D01;
    hash_change_start = $realtime;
    hash_change_settled = 0;
    hash_change_on = 1;
    write_requests.push_back('{HASH_SEL, 32'h0000_0D01, 4'hF, 0, 0, 300});
    read_requests.push_back('{PKT_COUNT + 12'h010, 0, 300});
    waited = 0;
    while (!(b_waiting && r_waiting) && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 200) fail("HASH_SEL write and PKT_COUNT read not both waiting for their responses");
    ctl_reset(0);
    asserted = $realtime;
    hash_change_settled = asserted + 16 * LINK_PERIOD;
    note("rst_ctl_n asserted with a write response and a read response waiting");
    while (write_results.size() == 0 || read_results.size() == 0) core_cycles(1);
    written = write_results.pop_front();
    taken = read_results.pop_front();
    if (!written.dropped || !taken.dropped) fail("a transfer outstanding at rst_ctl_n completed");
    core_cycles(20);

    // A read and a write presented in the first clk_ctl cycle after the release
    read_requests.push_back('{HASH_SEL, 0, 0});
    write_requests.push_back('{INIT_CREDITS, 32'd20, 4'hF, 0, 0, 0});
    ctl_reset(1);
    waited = 0;
    while ((read_results.size() == 0 || write_results.size() == 0) && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 200) begin
      fail("access in the first clk_ctl cycle after rst_ctl_n did not complete");
    end else begin
      read_result_t first_read;
      write_result_t first_write;
      first_read = read_results.pop_front();
      first_write = write_results.pop_front();
      if (first_read.response !== OKAY || first_read.data !== 32'h0000_0D01) fail($sformatf("HASH_SEL after rst_ctl_n reads %h %b, the write before the reset gave 00000d01", first_read.data, first_read.response));
      if (first_write.response !== OKAY) fail("write in the first clk_ctl cycle after rst_ctl_n not OKAY");
      note("write before the reset in effect, read and write after the release completed");
    end

    // Traffic after the reset steers by the written HASH_SEL
    core_cycles(300);
    check_hash_change(written.accept_time);
    stop_background();
    wait_delivered(4000);
    hash_change_on = 0;

    // Pools kept INIT_CREDITS
    wait_credits_returned(3000);
    reg_check(INIT_CREDITS, 32'd20);
    for (int vault = 0; vault < 3; vault++) count_with_credits_held(5 * vault, vault, 22, 20, "after the control reset");
    for (int vault = 0; vault < 3; vault++) vault_keep[5 * vault] = 0;
    wait_delivered(2000);
    drain_and_check();
  endtask
