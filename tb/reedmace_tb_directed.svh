// Directed runs where requests meet

  string directed_runs [11] = '{"two_links_one_vault", "credit_with_match", "write_in_traffic",
                                "link_reset_in_traffic", "core_reset_in_traffic", "ctl_reset_in_traffic",
                                "link_reset_after_tail", "init_credits_min", "credit_in_flight",
                                "hash_skew_at_release", "hash_skew_back_to_back"};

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

  // Link reset just after two tails

  task automatic run_link_reset_after_tail();
    localparam int HELD = 0;
    set_all_vault_delays(1, 6);
    for (int link = 0; link < link_total; link++) begin
      for (int delay = 0; delay < 3; delay++) begin
        int pair [$];
        int refill [$];
        wait_credits_returned(3000);

        // Two one-flit packets behind an empty pool, so that both are still queued at the reset
        empty_pool(HELD, (link + 1) % LINKS);
        pair.push_back(queue_packet(link, HELD, 1));
        pair.push_back(queue_packet(link, HELD, 1));

        // Find the link cycle that carries the second tail
        do begin
          link_edge(link);
          #(LINK_DRIVE);
        end while (packets[pair[1]].state != EXPECTED);
        repeat (delay) link_edge(link);

        // Reset the link and have the host refill the queue at its first credits
        fork
          pulse_link_reset(link, 8, 0);
          begin
            wait (!rst_lnk_n[link]);
            #(RESET_DRIVE / 10);
            foreach (pair[index]) packets[pair[index]].state = DROPPED;
            for (int count = 0; count < WINDOW; count++) refill.push_back(queue_packet(link, HELD, 1));
          end
        join
        note($sformatf("rst_lnk%0d_n asserted in link cycle %0d after the second tail", link, delay + 1));

        // The window must be exactly the empty queue, so the host sends 16 flits and then waits
        wait_link_idle(link, 600);
        core_cycles(40);
        if (host_credits[link] != 0) begin
          fail($sformatf("link %0d returned %0d credits over a full queue for vault %0d", link, host_credits[link], HELD));
        end

        // Release the vault, then only the refill may arrive
        vault_keep[HELD] = 0;
        wait_packets(refill, 2000, $sformatf("link %0d refill of vault %0d", link, HELD));
        reg_check(LINK_ERROR, link_error_model);
        wait_full_windows(300);
        note($sformatf("link %0d: both packets dropped, %0d sent at the first credits delivered, window full again", link, WINDOW));
      end
    end
    drain_and_check();
  endtask

  // INIT_CREDITS below five

  // Write a value that must be refused, then read back the value kept
  task automatic refuse_credits(logic [31:0] value, logic [3:0] strobe, int address_delay, int data_delay, logic [31:0] kept);
    reg_write_full(INIT_CREDITS, value, strobe, SLVERR, address_delay, data_delay, 0);
    reg_check(INIT_CREDITS, kept);
  endtask

  function automatic longint delivered_total();
    longint total;
    total = 0;
    for (int vault = 0; vault < vault_total; vault++) total += delivered_count[vault];
    return total;
  endfunction

  task automatic run_init_credits_min();
    localparam int PROBE = 4;
    localparam int TARGET = 11;
    int ids [$];
    longint moved;
    longint release_cycle;
    int waited;
    write_result_t written;
    logic [31:0] data;
    logic [1:0] response;
    set_all_vault_delays(1, 6);

    // Refuse 0, 4 and 3 with the block idle
    reg_check(INIT_CREDITS, INIT_CREDITS_RESET);
    refuse_credits(32'h0000_0000, 4'hF, 0, 0, INIT_CREDITS_RESET);
    refuse_credits(32'h0000_0004, 4'b0001, 2, 0, INIT_CREDITS_RESET);
    refuse_credits(32'hFFFF_FFC3, 4'hF, 0, 3, INIT_CREDITS_RESET);
    count_with_credits_held(PROBE, 1, 17, 16, "INIT_CREDITS 0, 4 and 3 refused");
    vault_keep[PROBE] = 0;
    wait_credits_returned(3000);

    // Take 5, the smallest value allowed
    reg_write(INIT_CREDITS, 32'd5);
    reg_check(INIT_CREDITS, 32'd5);
    pool_size = 5;
    count_with_credits_held(PROBE, 1, 6, 5, "INIT_CREDITS 5 taken");
    vault_keep[PROBE] = 0;
    wait_credits_returned(3000);

    // Take 63 with traffic stopped, because the vault controllers follow the pool size
    reg_write(INIT_CREDITS, 32'd63);
    reg_check(INIT_CREDITS, 32'd63);
    pool_size = 63;
    count_with_credits_held(PROBE, 1, 64, 63, "INIT_CREDITS 63 taken");
    vault_keep[PROBE] = 0;
    wait_credits_returned(3000);

    // Mask byte 0 of a small value
    reg_write_full(INIT_CREDITS, 32'h0000_0002, 4'b1110, OKAY, 0, 0, 0);
    reg_check(INIT_CREDITS, 32'd63);
    reg_write_full(INIT_CREDITS, 32'hFFFF_FF01, 4'b0000, OKAY, 1, 0, 0);
    reg_check(INIT_CREDITS, 32'd63);
    reg_write(INIT_CREDITS, INIT_CREDITS_RESET);
    reg_check(INIT_CREDITS, INIT_CREDITS_RESET);
    pool_size = int'(INIT_CREDITS_RESET);
    note("idle: 0, 4 and 3 refused, 5 and 63 taken, a masked byte 0 answered OKAY and changed nothing");

    // Hold six slots at TARGET while links 1 to 3 send
    background_avoid[TARGET] = 1;
    start_background(0, -1, 1);
    vault_keep[TARGET] = 99;
    for (int count = 0; count < 6; count++) ids.push_back(queue_packet(0, TARGET, 1));
    wait_packets(ids, 600, "six packets to the target vault");
    core_cycles(20);

    // Refuse small values in traffic
    refuse_credits(32'h0000_0000, 4'hF, 0, 0, INIT_CREDITS_RESET);
    refuse_credits(32'h0000_0004, 4'b0011, 0, 2, INIT_CREDITS_RESET);
    reg_write_full(INIT_CREDITS, 32'h0000_0001, 4'b1110, OKAY, 2, 0, 0);
    reg_check(INIT_CREDITS, INIT_CREDITS_RESET);
    check_count_bounds(random_range(0, VAULTS - 1));
    note("INIT_CREDITS 0 and 4 refused and a masked 1 ignored while links 1 to 3 send");

    // Check that the other vaults go on taking packets
    moved = delivered_total();
    core_cycles(200);
    if (delivered_total() - moved < 20) begin
      fail($sformatf("only %0d packets delivered in 200 core cycles after the refused INIT_CREDITS writes", delivered_total() - moved));
    end else begin
      note($sformatf("%0d packets delivered in the 200 core cycles after the refused writes", delivered_total() - moved));
    end

    // TARGET still has 16 less its six slots
    count_with_credits_held(TARGET, 0, 12, 10, "refused writes with 6 slots held");
    stop_background();
    vault_keep[TARGET] = 0;
    wait_delivered(4000);
    wait_credits_returned(3000);
    note("every packet sent during the refused writes delivered");

    // Refuse a small value while the core is in reset
    reg_write(INIT_CREDITS, 32'd24);
    reg_check(INIT_CREDITS, 32'd24);
    pool_size = 24;
    assert_core_reset();
    note("rst_core_n asserted with INIT_CREDITS at 24");
    refuse_credits(32'h0000_0002, 4'hF, 0, 0, INIT_CREDITS_RESET);
    core_cycles(16);

    // Offer a small value as the first access after the release
    release_core_reset();
    release_cycle = core_cycle;
    write_requests.push_back('{INIT_CREDITS, 32'h0000_0003, 4'hF, 0, 0, 0});
    waited = 0;
    while (write_results.size() == 0 && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    if (write_results.size() == 0) begin
      fail("INIT_CREDITS write after the core reset release got no response");
    end else begin
      written = write_results.pop_front();
      reg_read(INIT_CREDITS, data, response);
      if (written.response !== SLVERR || response !== OKAY || data !== INIT_CREDITS_RESET) begin
        fail($sformatf("INIT_CREDITS 3 written %0d core cycles after the core reset release answered %b and reads %h %b, expected SLVERR and 00000010",
                       written.accept_core_cycle - release_cycle, written.response, data, response));
      end else begin
        note($sformatf("INIT_CREDITS 3 written %0d core cycles after the core reset release answered SLVERR, register at 16", written.accept_core_cycle - release_cycle));
      end
    end

    // Pools start from the reset value
    wait_full_windows(400);
    count_with_credits_held(PROBE, 1, 17, 16, "after the core reset");
    vault_keep[PROBE] = 0;
    for (int link = 0; link < link_total; link++) queue_mixed(link, 20, 1);
    wait_hosts_idle(4000);
    drain_and_check();
  endtask

  // Flits sent just before a credit return

  // Queue a one-flit packet that the host sends with no credit, so that it must be dropped with CREDIT
  function automatic int queue_without_credit(int link, int vault);
    queue_bad(link, vault, 1, 1, 0);
    packets[host_queue[link][$]].no_credit = 1;
    return host_queue[link][$];
  endfunction

  // Read LINK_ERROR and check the CREDIT bit of one link, the other bits against the model
  task automatic check_credit_bit(int link, bit expected, string what);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] credit_bit;
    credit_bit = 32'(CREDIT) << (4 * link);
    core_cycles(40);
    reg_read(LINK_ERROR, data, response);
    if (response !== OKAY || (data & ~credit_bit) !== (link_error_model & ~credit_bit)) begin
      fail($sformatf("%s: LINK_ERROR reads %h %b, expected %h apart from CREDIT of link %0d", what, data, response, link_error_model, link));
    end else if (expected && (data & credit_bit) == 0) begin
      fail($sformatf("%s: CREDIT of link %0d is not set", what, link));
    end
    link_error_model = (link_error_model & ~credit_bit) | (data & credit_bit);
  endtask

  // Send with no credit in every cycle until the block shows a freed slot, then once with that credit
  task automatic send_before_freed_slot(int link);
    localparam int FULL = 9;
    localparam int OTHER = 4;
    int probes [$];
    int legal [$];
    wait_credits_returned(3000);
    wait_full_windows(300);

    // Fill the queue of FULL behind an empty pool, so that the host holds no credit
    empty_pool(FULL, (link + 1) % LINKS);
    for (int count = 0; count < WINDOW; count++) queue_good(link, FULL, 1);
    wait_link_idle(link, 600);
    core_cycles(60);
    if (host_credits[link] != 0 || lnk_credit[link] != 0) begin
      fail($sformatf("link %0d has a full queue for vault %0d, host holds %0d credits and sees %0d", link, FULL, host_credits[link], lnk_credit[link]));
    end

    // Free one slot and send every cycle until its credit shows
    vault_allow[FULL] = 1;
    do begin
      link_edge(link);
      if (lnk_credit[link] != 0) break;
      probes.push_back(queue_without_credit(link, OTHER));
    end while (probes.size() < 400);
    if (lnk_credit[link] != 1) fail($sformatf("link %0d returned %0d credits for one freed slot", link, lnk_credit[link]));

    // Send once with the credit, which the host adds at the end of this cycle
    legal.push_back(queue_packet(link, OTHER, 1));
    note($sformatf("link %0d: %0d flits sent with no credit, the last in the cycle before the credit, then one with the credit", link, probes.size()));
    wait_packets(legal, 600, $sformatf("link %0d packet sent with the returned credit", link));
    foreach (probes[index]) begin
      if (packets[probes[index]].state != DROPPED) fail($sformatf("link %0d packet %0d, sent with no credit, was not dropped", link, probes[index]));
    end
    check_credit_bit(link, 1, $sformatf("link %0d after a flit sent one cycle before the credit", link));

    // Release the vault and wait for the whole window
    vault_keep[FULL] = 0;
    wait_delivered(2000);
    wait_full_windows(300);
    note($sformatf("link %0d: the flit of the cycle before the credit dropped with CREDIT, the next delivered, window 16", link));
  endtask

  // After a link reset, send with no credit in the chosen cycles before the first credit, then once with it
  // A target of 0 sends in every cycle. The output gives the cycle of the first credit, counted from the release.
  task automatic send_before_first_credit(int link, int target, output int first, output int sent);
    localparam int OTHER = 6;
    int probes [$];
    int legal [$];
    int cycle;
    wait_delivered(2000);
    wait_full_windows(300);
    first = -1;
    sent = -1;
    fork
      pulse_link_reset(link, 8, 0);
      begin
        wait (!rst_lnk_n[link]);
        wait (rst_lnk_n[link]);
        cycle = 0;
        do begin
          link_edge(link);
          cycle++;
          if (lnk_credit[link] != 0) begin
            first = cycle;
            legal.push_back(queue_packet(link, OTHER, 1));
          end else if (target == 0 || cycle == target) begin
            probes.push_back(queue_without_credit(link, OTHER));
            sent = cycle;
          end
        end while (first < 0 && cycle < 400);
      end
    join
    wait_packets(legal, 600, $sformatf("link %0d packet sent at its first credit", link));
    wait_delivered(2000);
    wait_full_windows(300);
    foreach (probes[index]) begin
      if (packets[probes[index]].state != DROPPED) fail($sformatf("link %0d packet %0d, sent with no credit after the reset, was not dropped", link, probes[index]));
    end
  endtask

  task automatic run_credit_in_flight();
    set_all_vault_delays(1, 4);

    // Free a slot while the host holds no credit
    for (int link = 0; link < link_total; link++) send_before_freed_slot(link);

    // Aim at the cycles before the first credit after a link reset
    for (int link = 0; link < link_total; link++) begin
      int first;
      int sent;
      int hits;
      send_before_first_credit(link, 0, first, sent);
      check_credit_bit(link, 1, $sformatf("link %0d after flits sent with no credit up to its first credit", link));
      note($sformatf("link %0d: no-credit flits in the %0d link cycles before its first credit all dropped, CREDIT set, window 16", link, first - 1));

      // Send once, aimed at the cycle before the first credit
      hits = 0;
      for (int attempt = 0; attempt < 6 && hits < 2; attempt++) begin
        int target;
        target = first - 1;
        send_before_first_credit(link, target, first, sent);
        if (sent == first - 1) begin
          hits++;
          check_credit_bit(link, 1, $sformatf("link %0d after one flit sent with no credit in the cycle before its first credit", link));
          note($sformatf("link %0d: flit of link cycle %0d after the release, just before the first credit, dropped with CREDIT", link, sent));
        end else begin
          check_credit_bit(link, 0, $sformatf("link %0d after one flit sent with no credit in link cycle %0d, first credit in %0d", link, sent, first));
        end
      end
      if (hits == 0) fail($sformatf("link %0d: no flit landed in the cycle before the first credit in 6 resets", link));
    end
    drain_and_check();
  endtask

  // HASH_SEL written as a link leaves reset

  // tb/run.sh defines HASH_COPY_CHECK for its RTL builds. The run forces the HASH_SEL inputs of one ingress and reads
  // its steering copy, and sign-off's bench rules allow no reference into dut, so its builds leave the run out.
`ifdef HASH_COPY_CHECK
  // Each HASH_SEL bit reaches a link within one link period of the register, so no bit changes later than 1.27 ns
  localparam realtime SKEW_EARLY = 0.02;
  localparam realtime SKEW_BOUND = 1.27;

  logic [9:0] skew_bus [LINKS];
  logic       skew_toggle [LINKS];
  bit         skew_on [LINKS];
  bit         hash_seen [logic [9:0]];
  bit         copy_check_on;
  string      copy_check_when;
  bit         copy_live [LINKS];
  logic [9:0] steering_copy [LINKS];

  // Keep every value that HASH_SEL has had
  initial begin
    forever begin
      @(dut.hash_sel);
      if (!$isunknown(dut.hash_sel)) hash_seen[dut.hash_sel] = 1;
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : hash_skew
    assign steering_copy[link] = {dut.g_link[link].u_ingress.hash_field_b, dut.g_link[link].u_ingress.hash_field_a};

    // Drive the ingress inputs from the bench while its link is under test
    initial begin
      forever begin
        wait (skew_on[link]);
        force dut.g_link[link].u_ingress.hash_sel = skew_bus[link];
        force dut.g_link[link].u_ingress.hash_toggle = skew_toggle[link];
        wait (!skew_on[link]);
        release dut.g_link[link].u_ingress.hash_sel;
        release dut.g_link[link].u_ingress.hash_toggle;
      end
    end

    // Check the forced inputs, and the steering copy from the first credit after each reset
    initial begin
      logic [9:0] copy;
      forever begin
        @(posedge clk_lnk[link]);
        #(CORE_MONITOR);
        if (!rst_core_n || !rst_lnk_n[link]) copy_live[link] = 0;
        else if (lnk_credit[link] != 0) copy_live[link] = 1;
        if (skew_on[link] && dut.g_link[link].u_ingress.hash_sel !== skew_bus[link]) begin
          fail($sformatf("the force on the HASH_SEL inputs of link %0d did not take", link));
        end
        copy = steering_copy[link];
        if (copy_check_on && copy_live[link] && !hash_seen.exists(copy)) begin
          fail($sformatf("link %0d steers by FIELD_A %0d FIELD_B %0d %s, a value that HASH_SEL never had, so its copy took a mix of two values",
                         link, copy[4:0], copy[9:5], copy_check_when));
        end
      end
    end
  end

  // Use the bench's half periods, because each rounds to a whole picosecond and their sum can differ from period_ns
  function automatic realtime core_period();
    return core_low + core_high;
  endfunction

  function automatic logic [31:0] hash_register(logic [9:0] bus);
    return {19'd0, bus[9:5], 3'd0, bus[4:0]};
  endfunction

  function automatic realtime link_edge_time(int link, longint index);
    return LINK_PHASE[link] + index * LINK_PERIOD;
  endfunction

  // Index of the first link edge after a moment, where edge 0 is the first rising edge
  function automatic longint link_edge_after(int link, realtime moment);
    return longint'($floor((moment - LINK_PHASE[link]) / LINK_PERIOD + 1.0e-6)) + 1;
  endfunction

  task automatic wait_link_edge_index(int link, longint index);
    while (link_cycle[link] - 1 < index) link_edge(link);
  endtask

  task automatic wait_core_edge_at(realtime moment);
    while (core_edge_time < moment - 0.01) core_edge();
  endtask

  // Assert rst_lnki_n at the next link edge and return that edge
  task automatic assert_link_reset(int link, output longint asserted);
    link_edge(link);
    asserted = link_cycle[link] - 1;
    rst_lnk_n[link] = 0;
    link_flushed(link);
    link_error_model &= ~(32'h7 << (4 * link));
  endtask

  // Release rst_lnki_n at a link edge and return the edge that launches the first credit
  task automatic release_link_reset(int link, longint release_edge, output longint first);
    wait_link_edge_index(link, release_edge);
    rst_lnk_n[link] = 1;
    first = -1;
    for (int waited = 0; first < 0; waited++) begin
      link_edge(link);
      if (lnk_credit[link] != 0) first = link_cycle[link] - 1;
      if (waited > 322) begin
        fail($sformatf("link %0d returned no credit within 320 link cycles of its reset", link));
        break;
      end
    end
  endtask

  // Offer a HASH_SEL write at a clk_ctl edge and return its write result
  task automatic write_hash_at(realtime pickup, logic [31:0] value, output write_result_t written);
    wait_core_edge_at(pickup);
    if (!ctl_edge || write_active || write_requests.size() > 0) fail("HASH_SEL write could not be offered at its clk_ctl edge");
    write_requests.push_back('{HASH_SEL, value, 4'hF, 0, 0, 0});
    while (write_results.size() == 0) core_cycles(1);
    written = write_results.pop_front();
    if (written.response !== OKAY) fail($sformatf("HASH_SEL write of %h answered %b", value, written.response));
  endtask

  // Change the early bits just after the register and the rest just after the next link edge, within the bound
  task automatic skew_hash_bits(int link, logic [9:0] old_bus, logic [9:0] new_bus, logic [9:0] early, output realtime changed,
                                output longint mixed);
    longint index;
    realtime late;
    wait (dut.hash_sel !== old_bus);
    changed = $realtime;
    if (dut.hash_sel !== new_bus) fail($sformatf("HASH_SEL changed from %h to %h, written %h", old_bus, dut.hash_sel, new_bus));
    #(SKEW_EARLY);
    skew_bus[link] = (old_bus & ~early) | (new_bus & early);
    index = link_edge_after(link, $realtime);
    late = link_edge_time(link, index) + 0.15;
    if (late > changed + SKEW_BOUND) late = changed + SKEW_BOUND;
    mixed = late > link_edge_time(link, index) ? index : -1;
    #(late - $realtime);
    skew_bus[link] = new_bus;
  endtask

  task automatic delay_hash_toggle(int link, realtime delay);
    logic start;
    start = skew_toggle[link];
    wait (dut.hash_toggle !== start);
    #(delay);
    skew_toggle[link] = dut.hash_toggle;
  endtask

  function automatic int queue_header(int link, logic [33:0] address);
    packet_t packet;
    int id;
    id = queue_packet(link, 0, 1);
    packet = packets[id];
    packet.flit[0][55:22] = address;
    packet.vault = vault_of(address, hash_model);
    packets[id] = packet;
    return id;
  endfunction

  // Find the clk_ctl cycles from a write's first valid to its handshake
  task automatic measure_write_latency(output int cycles);
    write_result_t written;
    realtime pickup;
    core_edge();
    pickup = ctl_edge ? core_edge_time + 2 * core_period() : core_edge_time + core_period();
    write_hash_at(pickup, hash_model, written);
    cycles = int'((written.accept_time - pickup) / (2 * core_period()));
  endtask

  // One write of HASH_SEL aimed so that its mixed value is sampled advance link cycles before the first credit
  // The output gives the advance reached, or -99 when no link edge fell inside the skew.
  task automatic skew_trial(int link, int advance, int first_bit, realtime toggle_delay, int write_cycles, ref int flush_cycles [LINKS],
                            output int reached);
    logic [9:0] old_bus;
    logic [9:0] new_bus;
    logic [9:0] early;
    longint asserted;
    longint release_edge;
    longint first;
    longint mixed;
    longint planned;
    realtime pickup;
    realtime changed;
    realtime base;
    write_result_t written;
    int ids [$];
    reached = -99;
    wait_delivered(2000);
    wait_full_windows(300);

    // Swap FIELD_A between 4 and 7, so that the two mixes are 5 and 6
    old_bus = dut.hash_sel;
    new_bus = old_bus ^ 10'b00011;
    early = first_bit ? 10'b00010 : 10'b00001;
    skew_bus[link] = old_bus;
    skew_toggle[link] = dut.hash_toggle;
    skew_on[link] = 1;
    assert_link_reset(link, asserted);

    // Queue headers for the first credits, so that they meet the copy that the link left reset with
    // Address 0xF0 gives a different vault for each FIELD_A from 4 to 7, so it goes first. Address 0x20 goes to
    // vault 2 with FIELD_A 4, 0 with 7 and 1 with the mix 5.
    hash_before = hash_register(old_bus);
    hash_model = hash_register(new_bus);
    ids.push_back(queue_header(link, 34'hF0));
    ids.push_back(queue_header(link, 34'h20));
    ids.push_back(queue_header(link, {random32(), 2'b00}));

    // Choose a clk_ctl edge for the write and a release edge that put the mixed sample at the advance
    core_edge();
    base = ctl_edge ? core_edge_time : core_edge_time + core_period();
    release_edge = -1;
    for (int step = 1; step < 64 && release_edge < 0; step++) begin
      realtime effect;
      realtime gap;
      pickup = base + 2 * step * core_period();
      effect = pickup + 2 * write_cycles * core_period();
      planned = link_edge_after(link, effect + SKEW_EARLY);
      gap = link_edge_time(link, planned) - effect;
      if (gap < 0.1 || gap > SKEW_BOUND - 0.17) continue;
      if (planned + advance - flush_cycles[link] < asserted + 8) continue;
      if (link_edge_time(link, planned + advance - flush_cycles[link]) < $realtime + LINK_PERIOD) continue;
      release_edge = planned + advance - flush_cycles[link];
    end
    if (release_edge < 0) begin
      fail($sformatf("no write time found for link %0d at advance %0d", link, advance));
      release_link_reset(link, asserted + 8, first);
      skew_on[link] = 0;
      return;
    end
    hash_change_start = pickup + 2 * write_cycles * core_period();
    hash_change_settled = 0;
    hash_change_on = 1;

    fork
      release_link_reset(link, release_edge, first);
      begin
        write_hash_at(pickup, hash_register(new_bus), written);
        hash_change_settled = written.response_time + 16 * LINK_PERIOD;
      end
      skew_hash_bits(link, old_bus, new_bus, early, changed, mixed);
      delay_hash_toggle(link, toggle_delay);
    join
    if (changed < hash_change_start - 0.01 || changed > hash_change_start + 0.01) begin
      fail($sformatf("HASH_SEL write took effect at %0.3f ns, planned for %0.3f ns", changed, hash_change_start));
    end
    flush_cycles[link] = int'(first - release_edge);
    if (mixed >= 0) reached = int'(first - mixed);
    wait_packets(ids, 1000, $sformatf("headers sent by link %0d at its first credits", link));

    // Send a header 16 link cycles after the response, which must use the new value
    while ($realtime < hash_change_settled) core_cycles(1);
    ids.delete();
    ids.push_back(queue_header(link, 34'hF0));
    wait_packets(ids, 1000, $sformatf("header sent by link %0d after the write settled", link));
    hash_change_on = 0;
    skew_on[link] = 0;
    if (mixed >= 0) begin
      note($sformatf("link %0d: HASH_SEL %h to %h with bit %0d first and the toggle %0.2f ns late, mix sampled %0d link cycles before the first credit",
                     link, hash_before, hash_model, first_bit, toggle_delay, reached));
    end else begin
      note($sformatf("link %0d: HASH_SEL %h to %h, no link edge fell inside the skew", link, hash_before, hash_model));
    end
  endtask

  task automatic run_hash_skew_at_release();
    int write_cycles;
    int flush_cycles [LINKS];
    int covered [int];
    set_all_vault_delays(1, 4);
    copy_check_on = 1;
    copy_check_when = "out of reset";

    // Measure the write latency and each link's flush
    measure_write_latency(write_cycles);
    for (int link = 0; link < link_total; link++) begin
      longint asserted;
      longint first;
      assert_link_reset(link, asserted);
      release_link_reset(link, asserted + 8, first);
      flush_cycles[link] = int'(first - asserted - 8);
      note($sformatf("link %0d returns its first credit %0d link cycles after the release", link, flush_cycles[link]));
    end
    note($sformatf("a HASH_SEL write takes effect %0d clk_ctl cycles after its valid", write_cycles));

    // Try each advance on four links, with both mixes and the toggle early or late
    // The value swaps in every write, so the bit that changes first alternates every two writes.
    for (int advance = -2; advance <= 14; advance++) begin
      for (int variant = 0; variant < 4; variant++) begin
        int reached;
        skew_trial((advance + 2 + variant) % LINKS, advance, variant / 2, (advance + 2 + variant) % 2 ? 1.2 : 0.05, write_cycles, flush_cycles, reached);
        if (covered.exists(reached)) covered[reached]++;
        else covered[reached] = 1;
      end
    end
    copy_check_on = 0;

    // Check that every advance had a mixed sample
    for (int advance = -2; advance <= 14; advance++) begin
      if (!covered.exists(advance)) fail($sformatf("no mixed HASH_SEL was sampled %0d link cycles before a first credit", advance));
    end
    note($sformatf("mixed HASH_SEL sampled at every link edge from 14 cycles before the first credit to 2 after it, %0d writes, every header steered by the old or the new value",
                   17 * 4));
    drain_and_check();
  endtask

  // Two HASH_SEL changes as close together as the slave accepts them

  // Return the link edge at which the steering copy of a link first differs from a value, or -1
  task automatic wait_copy_load(int link, logic [9:0] from, output longint load_edge);
    load_edge = -1;
    for (int waited = 0; waited < 20 && load_edge < 0; waited++) begin
      @(posedge clk_lnk[link]);
      #(CORE_MONITOR);
      if (steering_copy[link] !== from) load_edge = link_cycle[link] - 1;
    end
  endtask

  // Change HASH_SEL and change it back at the first write that the slave accepts after it
  // The first change lands a chosen time before a link edge, and the second change is skewed so that its early bit
  // reaches the link before the next link edge and the others just after it. The output gives that edge less the edge
  // that loaded the copy for the first change, or -99 when no link edge fell inside the skew or the copy never moved.
  task automatic back_to_back_trial(int link, realtime target_advance, int first_bit, realtime toggle_delay, int write_cycles,
                                    output int reached, output realtime margin);
    logic [9:0] old_bus;
    logic [9:0] new_bus;
    logic [9:0] early;
    longint load_edge;
    longint mixed;
    realtime base;
    realtime pickup;
    realtime effect;
    realtime best_error;
    realtime second_changed;
    realtime settled;
    write_result_t first_result;
    write_result_t second_result;
    int ids [$];
    reached = -99;
    margin = 0;
    wait_delivered(2000);
    wait_full_windows(300);

    // Swap FIELD_A from 4 to 7 and back, so that a mix of the two reads 5 or 6
    old_bus = dut.hash_sel;
    new_bus = old_bus ^ 10'b00011;
    early = first_bit ? 10'b00010 : 10'b00001;
    skew_bus[link] = old_bus;
    skew_toggle[link] = dut.hash_toggle;
    skew_on[link] = 1;

    // Choose the clk_ctl edge whose write lands the first change nearest the advance before a link edge
    core_edge();
    base = ctl_edge ? core_edge_time : core_edge_time + core_period();
    best_error = LINK_PERIOD;
    pickup = 0;
    for (int step = 2; step < 66; step++) begin
      realtime landing;
      realtime advance;
      realtime error;
      landing = base + 2 * (step + write_cycles) * core_period();
      advance = link_edge_time(link, link_edge_after(link, landing)) - landing;
      error = advance > target_advance ? advance - target_advance : target_advance - advance;
      if (error < best_error) begin
        best_error = error;
        pickup = base + 2 * step * core_period();
      end
    end
    effect = pickup + 2 * write_cycles * core_period();

    // Headers sampled between the first change and the settling of the second may take the old or the new vault
    // Address 0xF0 gives a different vault for each FIELD_A from 4 to 7.
    hash_before = hash_register(old_bus);
    hash_model = hash_register(new_bus);
    hash_change_start = effect;
    hash_change_settled = 0;
    hash_change_on = 1;

    fork
      begin
        wait_core_edge_at(pickup);
        if (!ctl_edge || write_active || write_requests.size() > 0) fail("HASH_SEL writes could not be offered at their clk_ctl edge");
        for (int count = 0; count < WINDOW; count++) ids.push_back(queue_header(link, 34'hF0));
        write_pair('{HASH_SEL, hash_register(new_bus), 4'hF, 0, 0, 0}, '{HASH_SEL, hash_register(old_bus), 4'hF, 0, 0, 0},
                   first_result, second_result);
      end
      begin
        wait (dut.hash_sel !== old_bus);
        if ($realtime < effect - 0.01 || $realtime > effect + 0.01) fail($sformatf("HASH_SEL write took effect at %0.3f ns, planned for %0.3f ns", $realtime, effect));
        #(SKEW_EARLY);
        skew_bus[link] = new_bus;
        wait_copy_load(link, old_bus, load_edge);
      end
      begin
        wait (dut.hash_sel === new_bus);
        skew_hash_bits(link, new_bus, old_bus, early, second_changed, mixed);
      end
      begin
        delay_hash_toggle(link, toggle_delay);
        delay_hash_toggle(link, toggle_delay);
      end
    join
    if (first_result.response !== OKAY || second_result.response !== OKAY) fail("HASH_SEL writes back to back not OKAY");
    if (mixed >= 0 && load_edge >= 0) reached = int'(mixed - load_edge);
    if (load_edge >= 0) margin = second_changed - link_edge_time(link, load_edge);
    wait_packets(ids, 1000, $sformatf("headers sent by link %0d across two HASH_SEL changes", link));
    hash_change_on = 0;
    hash_model = hash_register(old_bus);

    // Send a header 16 link cycles after the second response, which must use the value written last
    settled = second_result.response_time + 16 * LINK_PERIOD;
    while ($realtime < settled) core_cycles(1);
    ids.delete();
    ids.push_back(queue_header(link, 34'hF0));
    wait_packets(ids, 1000, $sformatf("header sent by link %0d after the second write settled", link));
    skew_on[link] = 0;
    note($sformatf("link %0d: HASH_SEL %h to %h and back %0d clk_ctl cycles later, bit %0d first, toggle %0.2f ns late, %s, %s",
                   link, hash_before, hash_register(new_bus), second_result.address_cycle - first_result.address_cycle, first_bit, toggle_delay,
                   load_edge < 0 ? string'("copy kept its value") : $sformatf("copy loaded %0.3f ns before the second change", margin),
                   reached == -99 ? string'("no mix sampled after that load") : $sformatf("mix sampled %0d link edges after that load", reached)));
  endtask

  task automatic run_hash_skew_back_to_back();
    int write_cycles;
    int covered [int];
    realtime closest;
    set_all_vault_delays(1, 4);
    copy_check_on = 1;
    copy_check_when = "between two HASH_SEL changes";
    measure_write_latency(write_cycles);

    // Move the first change across a link period, with the toggle early, midway and late
    closest = 100;
    for (int trial = 0; trial < 24; trial++) begin
      int reached;
      realtime margin;
      back_to_back_trial(trial % LINKS, 0.08 + 0.16 * (trial % 8), (trial / 4) % 2, 0.05 + 0.575 * (trial / 8), write_cycles, reached, margin);
      if (covered.exists(reached)) covered[reached]++;
      else covered[reached] = 1;
      if (reached != -99 && margin < closest) closest = margin;
    end
    copy_check_on = 0;

    // Check that the mix was sampled at three or more link edges after the first load
    if (covered.exists(-99)) covered.delete(-99);
    if (covered.size() < 3) fail($sformatf("the second change's mix was sampled at %0d different link edges after the first load, expected 3 or more", covered.size()));
    note($sformatf("24 pairs of HASH_SEL writes, mix sampled at %0d different link edges after the first load, nearest second change %0.3f ns after it, every header steered by a value that HASH_SEL had",
                   covered.size(), closest));
    drain_and_check();
  endtask
`else
  task automatic run_hash_skew_at_release();
    fail("this build leaves out the HASH_SEL skew run, because it needs HASH_COPY_CHECK");
  endtask

  task automatic run_hash_skew_back_to_back();
    fail("this build leaves out the HASH_SEL skew runs, because they need HASH_COPY_CHECK");
  endtask
`endif
