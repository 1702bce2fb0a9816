// Reedmace-XBAR bench package

package reedmace_tb_pkg;

  localparam int LINKS = 4;
  localparam int VAULTS = 16;
  localparam int WINDOW = 16;
  localparam int MAX_FLITS = 8;

  // Register map
  localparam logic [11:0] HASH_SEL = 12'h000;
  localparam logic [11:0] INIT_CREDITS = 12'h004;
  localparam logic [11:0] LINK_ERROR = 12'h008;
  localparam logic [11:0] POOL_ERROR = 12'h00C;
  localparam logic [11:0] PKT_COUNT = 12'h040;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // LINK_ERROR bits within a link's field
  localparam logic [2:0] FRAME = 3'b001;
  localparam logic [2:0] STRAY = 3'b010;
  localparam logic [2:0] CREDIT = 3'b100;

  localparam logic [31:0] HASH_SEL_RESET = 32'h0000_0804;
  localparam logic [31:0] INIT_CREDITS_RESET = 32'h0000_0010;

  // Packet life
  typedef enum logic [2:0] {
    QUEUED,
    SENDING,
    EXPECTED,
    OPTIONAL,
    DROPPED,
    DELIVERED
  } packet_state_t;

  typedef struct {
    int            id;
    int            link;
    int            vault;
    int            vault_other;
    int            flits;
    logic [127:0]  flit [MAX_FLITS];
    bit            sop [MAX_FLITS];
    bit            eop [MAX_FLITS];
    int            stall [MAX_FLITS];
    bit            good;
    bit            no_credit;
    packet_state_t state;
    realtime       sop_time;
    realtime       header_sample;
    longint        tail_cycle;
  } packet_t;

  packet_t packets [int];
  int      host_queue [LINKS][$];
  int      order [LINKS][VAULTS][$];
  int      next_id;

  // Random numbers
  int unsigned random_state;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    int unsigned x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  // Draw idle AXI4-Lite payloads from a sequence of their own to keep the packet traffic of a run independent of them
  int unsigned junk_state = 32'h2545_F491;

  function automatic int unsigned junk32();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Header fields
  function automatic int header_length(logic [127:0] header);
    return int'(header[10:7]);
  endfunction

  function automatic logic [33:0] header_address(logic [127:0] header);
    return header[55:22];
  endfunction

  function automatic int vault_of(logic [33:0] address, logic [31:0] hash_sel);
    logic [63:0] wide;
    logic [3:0]  field_a;
    logic [3:0]  field_b;
    wide = {30'b0, address};
    field_a = 4'(wide >> hash_sel[4:0]);
    field_b = 4'(wide >> hash_sel[12:8]);
    return int'(field_a ^ field_b);
  endfunction

  // Draw an address that the hash sends to the vault
  function automatic logic [33:0] address_for(int vault, logic [31:0] hash_sel);
    logic [33:0] address;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      address = {random32(), 2'(random32())};
      if (vault_of(address, hash_sel) == vault) return address;
    end
    $display("ERROR: no address reaches vault %0d with HASH_SEL %h", vault, hash_sel);
    return '0;
  endfunction

  // Build a well-formed packet with the id in every flit
  function automatic packet_t build_packet(int link, int vault, int length, logic [31:0] hash_sel);
    packet_t packet;
    logic [33:0] address;
    packet.id = next_id;
    next_id++;
    packet.link = link;
    packet.vault = vault;
    packet.vault_other = -1;
    packet.flits = length;
    packet.good = 1;
    packet.no_credit = 0;
    packet.state = QUEUED;
    packet.sop_time = 0;
    packet.header_sample = 0;
    packet.tail_cycle = 0;
    address = address_for(vault, hash_sel);
    for (int index = 0; index < MAX_FLITS; index++) begin
      packet.flit[index] = {packet.id, 4'(index), 4'(link), 24'(random32()), random32(), random32()};
      packet.sop[index] = (index == 0);
      packet.eop[index] = (index == length - 1);
      packet.stall[index] = 0;
    end
    packet.flit[0][6:0] = 7'(random32());
    packet.flit[0][10:7] = 4'(length);
    packet.flit[0][21:11] = 11'(random32());
    packet.flit[0][55:22] = address;
    packet.flit[0][57:56] = 2'(random32());
    return packet;
  endfunction

  // The flit a vault must see
  function automatic logic [127:0] expected_flit(packet_t packet, int index);
    logic [127:0] flit;
    flit = packet.flit[index];
    if (index == 0) flit[57:56] = 2'(packet.link);
    return flit;
  endfunction

  function automatic int packet_id(logic [127:0] flit);
    return int'(flit[127:96]);
  endfunction

endpackage
