#!/usr/bin/env python3
# Reedmace-XBAR reference model

import argparse
import random
import sys

LINKS = 4
VAULTS = 16
QUEUE_SLOTS = 16
WINDOW = 16
MAX_CREDIT_PER_CYCLE = 15
HASH_SEL_RESET = 0x0000_0804
INIT_CREDITS_RESET = 16
ADDRESS_BITS = 34

FRAME = 1
STRAY = 2
CREDIT = 4


# Header fields

def decode_header(flit):
    return {
        "command": flit & 0x7F,
        "length": (flit >> 7) & 0xF,
        "tag": (flit >> 11) & 0x7FF,
        "address": (flit >> 22) & ((1 << ADDRESS_BITS) - 1),
        "source": (flit >> 56) & 0x3,
    }


def make_header(command=0, length=1, tag=0, address=0, source=0, upper=0):
    flit = command & 0x7F
    flit |= (length & 0xF) << 7
    flit |= (tag & 0x7FF) << 11
    flit |= (address & ((1 << ADDRESS_BITS) - 1)) << 22
    flit |= (source & 0x3) << 56
    flit |= (upper & ((1 << 70) - 1)) << 58
    return flit


def rewrite_header(flit, link):
    return (flit & ~(0x3 << 56)) | ((link & 0x3) << 56)


# Vault select

def hash_fields(hash_sel):
    return hash_sel & 0x1F, (hash_sel >> 8) & 0x1F


def address_field(address, low):
    address &= (1 << ADDRESS_BITS) - 1
    return (address >> low) & 0xF


def vault_of(address, hash_sel, wrong=False):
    field_a, field_b = hash_fields(hash_sel)
    if wrong:
        field_b += 1
    return address_field(address, field_a) ^ address_field(address, field_b)


# Link ingress: framing, queues and credit window

class Ingress:
    def __init__(self, link=0, hash_sel=HASH_SEL_RESET, wrong_hash=False):
        self.link = link
        self.hash_sel = hash_sel
        self.wrong_hash = wrong_hash
        self.errors = 0
        self.outstanding = 0
        self.in_packet = False
        self.discarding = False
        self.queue = None
        self.length = 0
        self.received = 0
        self.packet = []
        self.speculative = [0] * VAULTS
        self.read = [0] * VAULTS
        self.committed = [[] for _ in range(VAULTS)]

    def free_slots(self, queue):
        return QUEUE_SLOTS - (self.speculative[queue] - self.read[queue])

    def window(self):
        return min(self.free_slots(q) for q in range(VAULTS))

    def return_credits(self):
        credits = max(0, min(MAX_CREDIT_PER_CYCLE, self.window() - self.outstanding))
        self.outstanding += credits
        return credits

    def _drop_packet(self):
        if self.in_packet:
            self.speculative[self.queue] -= len(self.packet)
        self.in_packet = False
        self.packet = []

    def _bad(self, bits):
        self.errors |= bits
        self._drop_packet()
        self.discarding = True

    def receive(self, flit, sop, eop):
        bits = 0
        if self.outstanding == 0:
            bits |= CREDIT
        else:
            self.outstanding -= 1

        # Start of packet
        if sop:
            if self.in_packet:
                self.errors |= FRAME
            self._drop_packet()
            self.discarding = False
            length = decode_header(flit)["length"]
            if length < 1 or length > 5 or eop != (length == 1):
                bits |= FRAME
            if bits:
                self._bad(bits)
                return None
            address = decode_header(flit)["address"]
            self.queue = vault_of(address, self.hash_sel, self.wrong_hash)
            self.length = length
            self.in_packet = True
            self.packet = [rewrite_header(flit, self.link)]
            self.speculative[self.queue] += 1
            return self._commit_if_tail()

        # Outside a packet
        if not self.in_packet:
            if not self.discarding:
                bits |= STRAY
            self.errors |= bits
            return None

        # Body flit
        last = len(self.packet) + 1 == self.length
        if eop != last:
            bits |= FRAME
        if bits:
            self._bad(bits)
            return None
        self.packet.append(flit)
        self.speculative[self.queue] += 1
        return self._commit_if_tail()

    def _commit_if_tail(self):
        if len(self.packet) < self.length:
            return None
        assert self.free_slots(self.queue) >= 0, "queue overflow"
        packet = (self.queue, self.packet)
        self.committed[self.queue].append(self.packet)
        self.in_packet = False
        self.packet = []
        return packet

    def read_packet(self, queue):
        packet = self.committed[queue].pop(0)
        self.read[queue] += len(packet)
        return packet


# Vault pool

class Pool:
    def __init__(self, init_credits=INIT_CREDITS_RESET):
        self.init_credits = init_credits
        self.value = init_credits
        self.credit_flop = False
        self.error = False

    def clock(self, credit_pin, spent):
        # Drop a credit that finds the vault holding no slot
        # This holds also when a match charges the pool at the same edge, so
        # the pool then loses the packet's length and gains nothing.
        value = self.value - spent
        if self.credit_flop:
            if self.value >= self.init_credits:
                self.error = True
            else:
                value += 1
        assert value >= 0, "pool over-committed"
        self.value = min(value, self.init_credits)
        self.credit_flop = credit_pin


# iSLIP allocator with reservation

class Allocator:
    def __init__(self, links=LINKS, vaults=VAULTS, init_credits=INIT_CREDITS_RESET,
                 reservation="first"):
        self.links = links
        self.vaults = vaults
        self.reservation = reservation
        self.queues = [[[] for _ in range(vaults)] for _ in range(links)]
        self.pools = [Pool(init_credits) for _ in range(vaults)]
        self.grant_pointer = [0] * vaults
        self.accept_pointer = [0] * links
        self.left = [0] * links
        self.vault_of_link = [None] * links
        self.flushing = [False] * links

    def link_free(self, link):
        return self.left[link] <= 1

    def vault_free(self, vault):
        return all(self.left[i] <= 1 or self.vault_of_link[i] != vault
                   for i in range(self.links))

    def reserved(self, vault):
        pool = self.pools[vault].value
        order = [(self.grant_pointer[vault] + k) % self.links for k in range(self.links)]
        if self.reservation == "exact":
            order = order[:1]
        for link in order:
            if self.flushing[link] or not self.queues[link][vault]:
                continue
            head = self.queues[link][vault][0]
            if pool < head:
                return link
            if self.reservation == "busy" and not self.link_free(link):
                return link
            return None
        return None

    def requests(self):
        owner = [self.reserved(v) for v in range(self.vaults)]
        request = [[False] * self.vaults for _ in range(self.links)]
        for i in range(self.links):
            for v in range(self.vaults):
                queue = self.queues[i][v]
                request[i][v] = (bool(queue) and self.link_free(i) and self.vault_free(v)
                                 and not self.flushing[i]
                                 and self.pools[v].value >= queue[0]
                                 and owner[v] in (None, i))
        return request

    def cycle(self, credit_pins=None, arrivals=()):
        request = self.requests()

        # Grant
        grant = [None] * self.vaults
        for v in range(self.vaults):
            for k in range(self.links):
                i = (self.grant_pointer[v] + k) % self.links
                if request[i][v]:
                    grant[v] = i
                    break

        # Accept
        matches = []
        for i in range(self.links):
            for k in range(self.vaults):
                v = (self.accept_pointer[i] + k) % self.vaults
                if grant[v] == i:
                    matches.append((i, v, self.queues[i][v][0]))
                    break

        # Read one flit per connection
        delivered = []
        for i in range(self.links):
            if self.left[i] > 0:
                delivered.append(self.vault_of_link[i])
                self.left[i] -= 1
        assert len(delivered) == len(set(delivered)), "two flits for one vault"

        # Apply matches
        spent = [0] * self.vaults
        for i, v, length in matches:
            self.queues[i][v].pop(0)
            self.left[i] = length
            self.vault_of_link[i] = v
            spent[v] = length
            self.grant_pointer[v] = (i + 1) % self.links
            self.accept_pointer[i] = (v + 1) % self.vaults

        # Update pools
        for v in range(self.vaults):
            pin = bool(credit_pins and credit_pins[v])
            self.pools[v].clock(pin, spent[v])

        # Commit new packets
        for i, v, length in arrivals:
            self.queues[i][v].append(length)
        return matches, delivered


# Hash vectors for the testbench

def hash_vectors(count=320, seed=7):
    generator = random.Random(seed)
    selections = [HASH_SEL_RESET, 0x0000_0000, 0x0000_1F1E, 0x0000_1E00, 0x0000_0408,
                  0x0000_1F00, 0x0000_001F, 0x0000_1D1C, 0x0000_0C00, 0x0000_0010]
    addresses = [0, (1 << ADDRESS_BITS) - 1, 0x2_0000_0000, 0x0_0000_00F0, 0x1_2345_6789]
    rows = []
    for selection in selections:
        for address in addresses:
            rows.append((address, selection))
    while len(rows) < count:
        field_a = generator.randrange(32)
        field_b = generator.randrange(32)
        selection = (field_b << 8) | field_a
        address = generator.getrandbits(ADDRESS_BITS)
        rows.append((address, selection))
    return [(a, s, vault_of(a, s)) for a, s in rows]


def write_vectors(path, command):
    rows = hash_vectors()
    with open(path, "w") as handle:
        handle.write(f"# Generated by {command}; columns: address HASH_SEL vault\n")
        for address, selection, vault in rows:
            handle.write(f"{address:09x} {selection:08x} {vault}\n")
    print(f"wrote {len(rows)} hash vectors to {path}")


# Self-test

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"  pass  {name}")
        else:
            self.failed += 1
            print(f"  FAIL  {name} {detail}")


def test_header(checks):
    print("header decode and rewrite")
    flit = make_header(command=0x25, length=3, tag=0x5A5, address=0x3_0000_1234,
                       source=3, upper=0x3F)
    fields = decode_header(flit)
    checks.check("fields decode", fields == {"command": 0x25, "length": 3, "tag": 0x5A5,
                                             "address": 0x3_0000_1234, "source": 3})
    rewritten = rewrite_header(flit, 1)
    checks.check("source link overwritten", decode_header(rewritten)["source"] == 1)
    checks.check("other bits pass through", rewritten & ~(0x3 << 56) == flit & ~(0x3 << 56))


def test_hash(checks, wrong):
    print("vault select")
    cases = [
        (0x0_0000_0000, HASH_SEL_RESET, 0x0),
        (0x0_0000_0F00, HASH_SEL_RESET, 0xF),
        (0x0_0000_0FF0, HASH_SEL_RESET, 0x0),
        (0x0_0000_0130, HASH_SEL_RESET, 0x2),
        (0x3_FFFF_FFFF, 0x0000_1F1E, 0x8),
        (0x2_0000_0000, 0x0000_1E00, 0x8),
        (0x2_0000_0000, 0x0000_1D00, 0x0),
        (0x2_0000_0000, 0x0000_1F00, 0x4),
        (0x1_0000_0000, 0x0000_0020, 0x0),
        (0x0_1234_5678, 0x0000_0000, 0x0),
    ]
    for address, selection, vault in cases:
        got = vault_of(address, selection, wrong)
        checks.check(f"vault of {address:09x} with {selection:08x}", got == vault,
                     f"got {got}, expected {vault}")


def flit_stream(ingress, flits):
    events = []
    for flit, sop, eop in flits:
        events.append(ingress.receive(flit, sop, eop))
    return events


def test_framing(checks, wrong):
    print("framing")
    header2 = make_header(length=2, address=0x100)
    header1 = make_header(length=1, address=0x200)

    ingress = Ingress(link=2, wrong_hash=wrong)
    ingress.outstanding = WINDOW
    events = flit_stream(ingress, [(header2, True, False), (0xAB, False, True)])
    committed = events[-1]
    checks.check("two-flit packet committed at its tail",
                 events[0] is None and committed is not None and committed[0] == 1)
    checks.check("source link written", decode_header(committed[1][0])["source"] == 2)
    checks.check("no error on good packet", ingress.errors == 0)

    ingress = Ingress()
    ingress.outstanding = WINDOW
    flit_stream(ingress, [(make_header(length=6), True, False)])
    checks.check("length 6 sets FRAME", ingress.errors == FRAME)

    ingress = Ingress()
    ingress.outstanding = WINDOW
    flit_stream(ingress, [(make_header(length=0), True, True)])
    checks.check("length 0 sets FRAME", ingress.errors == FRAME)

    ingress = Ingress()
    ingress.outstanding = WINDOW
    events = flit_stream(ingress, [(header2, True, False), (header1, True, True)])
    checks.check("sop inside a packet sets FRAME and starts anew",
                 ingress.errors == FRAME and events[1] is not None
                 and ingress.speculative[1] == 0 and ingress.speculative[2] == 1)

    ingress = Ingress()
    ingress.outstanding = WINDOW
    flit_stream(ingress, [(make_header(length=3), True, False), (0, False, True),
                          (0, False, True)])
    checks.check("early eop sets FRAME, rest discarded without STRAY",
                 ingress.errors == FRAME and sum(ingress.speculative) == 0)

    ingress = Ingress()
    ingress.outstanding = WINDOW
    flit_stream(ingress, [(0x1, False, False)])
    checks.check("flit outside a packet sets STRAY", ingress.errors == STRAY)

    ingress = Ingress()
    ingress.outstanding = 1
    events = flit_stream(ingress, [(header2, True, False), (0x1, False, True)])
    checks.check("flit without credit sets CREDIT and drops the packet",
                 ingress.errors == CREDIT and events[1] is None
                 and sum(ingress.speculative) == 0)
    returned = ingress.return_credits() + ingress.return_credits()
    checks.check("credit of the dropped flit returns", returned == WINDOW)


def test_credits(checks, wrong):
    print("link credit window")
    generator = random.Random(11)
    ingress = Ingress(wrong_hash=wrong)
    host = 0
    overflow = False
    largest = 0
    for cycle in range(20000):
        host += ingress.return_credits()
        largest = max(largest, host)
        if host and generator.random() < 0.9:
            host -= 1
            address = generator.choice([0x300, 0x300, generator.getrandbits(ADDRESS_BITS)])
            try:
                ingress.receive(make_header(length=1, address=address), True, True)
            except AssertionError:
                overflow = True
        for queue in range(VAULTS):
            if ingress.committed[queue] and generator.random() < 0.3:
                ingress.read_packet(queue)
    checks.check("no queue overflow with a hot queue", not overflow)
    checks.check("host never holds more than the window", largest <= WINDOW)
    checks.check("no error with a correct host", ingress.errors == 0)


def test_pools(checks, wrong):
    print("vault pools")
    pool = Pool(init_credits=5)
    pool.clock(False, 5)
    checks.check("grant takes the length", pool.value == 0)
    pool.clock(True, 0)
    checks.check("credit counts one cycle later", pool.value == 0)
    pool.clock(False, 0)
    checks.check("credit applied from the flop", pool.value == 1)
    pool = Pool(init_credits=5)
    pool.clock(True, 0)
    pool.clock(False, 0)
    checks.check("credit above INIT_CREDITS sets the error", pool.error and pool.value == 5)
    pool = Pool(init_credits=5)
    pool.clock(True, 0)
    pool.clock(False, 3)
    checks.check("credit above INIT_CREDITS at a match is dropped", pool.error and pool.value == 2)


def test_allocator(checks, wrong):
    print("allocator")
    allocator = Allocator(links=4, vaults=4, init_credits=16)
    for _ in range(3):
        allocator.queues[0][2].append(1)
    cycles = [allocator.cycle()[0] for _ in range(3)]
    checks.check("one-flit packets from one queue back to back",
                 cycles == [[(0, 2, 1)]] * 3)

    allocator = Allocator(links=4, vaults=4, init_credits=16)
    for link in range(4):
        allocator.queues[link][1].append(1)
    order = [allocator.cycle()[0] for _ in range(4)]
    checks.check("one vault serves links in pointer order back to back",
                 [m[0][0] for m in order] == [0, 1, 2, 3])

    allocator = Allocator(links=2, vaults=2, init_credits=16)
    for link in range(2):
        for vault in range(2):
            allocator.queues[link][vault].extend([1, 1])
    first, _ = allocator.cycle()
    second, _ = allocator.cycle()
    checks.check("iSLIP desynchronises pointers after one cycle",
                 first == [(0, 0, 1)] and sorted(second) == [(0, 1, 1), (1, 0, 1)])

    allocator = Allocator(links=2, vaults=2, init_credits=16)
    allocator.queues[0][0].append(3)
    allocator.queues[1][0].append(1)
    allocator.cycle()
    matches = [allocator.cycle()[0] for _ in range(3)]
    checks.check("connection holds the vault to the tail",
                 matches == [[], [], [(1, 0, 1)]])

    # Case 1 of the starvation review: slow vault, empty pool
    for rule, expect_served in (("exact", False), ("first", True), ("busy", True)):
        allocator = Allocator(links=3, vaults=1, init_credits=5, reservation=rule)
        allocator.pools[0].value = 0
        allocator.grant_pointer[0] = 1
        allocator.queues[0][0].append(5)
        served = False
        for cycle in range(400):
            if len(allocator.queues[1][0]) < 2:
                allocator.queues[1][0].append(1)
            pins = [cycle % 4 == 0 and allocator.pools[0].value < 5]
            matches, _ = allocator.cycle(pins)
            if (0, 0, 5) in matches:
                served = True
                break
        checks.check(f"five-flit head {'served' if expect_served else 'starved'} "
                     f"with {rule} reservation", served == expect_served)

    # Line rate with one-flit packets to uniform vaults
    generator = random.Random(3)
    allocator = Allocator(init_credits=16)
    matched = 0
    for cycle in range(2000):
        arrivals = []
        for link in range(LINKS):
            waiting = sum(len(q) for q in allocator.queues[link])
            if waiting < 8:
                arrivals.append((link, generator.randrange(VAULTS), 1))
        matches, delivered = allocator.cycle([True] * VAULTS, arrivals)
        if cycle >= 200:
            matched += len(matches)
        for pool in allocator.pools:
            pool.value = min(pool.value, pool.init_credits)
    rate = matched / 1800
    print(f"  matches per core cycle {rate:.2f}")
    checks.check("saturated one-flit matches reach 3.5 per cycle", rate >= 3.5)


def selftest(wrong):
    checks = Checks()
    test_header(checks)
    test_hash(checks, wrong)
    test_framing(checks, wrong)
    test_credits(checks, wrong)
    test_pools(checks, wrong)
    test_allocator(checks, wrong)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return checks.failed == 0


def main():
    parser = argparse.ArgumentParser(description="Reedmace-XBAR reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--wrong-hash", action="store_true",
                        help="use FIELD_B + 1 in the vault select, to see the self-test fail")
    parser.add_argument("--vectors", metavar="PATH", help="write hash vectors for the testbench")
    args = parser.parse_args()

    if args.vectors:
        write_vectors(args.vectors, f"python3 model/reference.py --vectors {args.vectors}")
    if args.selftest:
        return 0 if selftest(args.wrong_hash) else 1
    if not args.vectors:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
