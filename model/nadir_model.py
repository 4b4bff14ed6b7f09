# Nadir-EMT reference model

import argparse
import random
import sys
from collections import namedtuple

KEY_WIDTH = 104
ACTION_WIDTH = 16
ENTRY_WIDTH = 128
ACTION_LSB = 104
VALID_BIT = 126
PARITY_BIT = 127

BANKS = 8
WAYS = 4
BUCKETS = 256
LEVELS = 3
STASH_DEPTH = 12

KEY_MASK = (1 << KEY_WIDTH) - 1
ACTION_MASK = (1 << ACTION_WIDTH) - 1

# H3 matrices, row j gives hash bit j, bit i of a row selects key bit i
H0_MATRIX = (
    0xb3f039e2bd807a5a3a99869e38,
    0xb264dd1d0467bc30cb588f663e,
    0x950f369d53736ea330b277c4a9,
    0xba354a638c73b62654775f944b,
    0x54499b59a3aefc7ee9234a67d0,
    0xeb6151071f2eae85f7c69382d1,
    0x4c2fcad2ae18f7e7de46622c8b,
    0xa573d0aa128aa5f7cd47d3cfc6,
)

H1_MATRIX = (
    0x227006bdf32aec12c9ba67ac48,
    0x2ca7517110f84ae3a62b8597f2,
    0x0974f3205d2b71631cdc63715d,
    0x3912d240ff139e9021eb043bbe,
    0x4a85e94b8505cd0d8bf364d852,
    0x7c2c7a45626504b34bd0cfa968,
    0x9259dd6c3ac02b657997769862,
    0xdc31562dd2626dd2e47317b509,
)

# Opcodes
OP_INSERT = 0
OP_DELETE = 1
OP_MODIFY = 2
OP_RESERVED = 3

# Status codes
DONE = 0
STASHED = 1
EXISTS = 2
FULL = 3
NOT_FOUND = 4
REJECTED = 5

STATUS_NAMES = ("done", "stashed", "exists", "full", "not_found", "rejected")

# Releases whose engine takes a way with odd parity as free if its valid bit is clear
VALID_ONLY_FREE = ("1.0", "1.1", "1.2")

Location = namedtuple("Location", "table bucket way")
StashSlot = namedtuple("StashSlot", "slot")
Move = namedtuple("Move", "source destination")
Entry = namedtuple("Entry", "key action valid parity_ok")
Row = namedtuple("Row", "table bucket level parent alternates")
Search = namedtuple("Search", "expanded rows path free")
Retry = namedtuple("Retry", "key placed search moves")


def bank_of(location):
    return WAYS * location.table + location.way


def parity(word):
    return bin(word).count("1") & 1


def h3(key, matrix):
    value = 0
    for j, row in enumerate(matrix):
        value |= parity(key & row) << j
    return value


def h0(key):
    return h3(key, H0_MATRIX)


def h1(key):
    return h3(key, H1_MATRIX)


def bucket_of(table, key):
    return h1(key) if table else h0(key)


def syndrome(key):
    return h0(key) | (h1(key) << 8)


def solver_basis():
    basis = {}
    for bit in range(KEY_WIDTH):
        value = syndrome(1 << bit)
        key = 1 << bit
        for pivot in sorted(basis, reverse=True):
            if value >> pivot & 1:
                value ^= basis[pivot][0]
                key ^= basis[pivot][1]
        if value:
            basis[value.bit_length() - 1] = (value, key)
    return basis


SOLVER_BASIS = solver_basis()


def key_with_buckets(bucket0, bucket1, generator):
    """Return a random key with h0 = bucket0 and h1 = bucket1."""
    key = generator.getrandbits(KEY_WIDTH)
    target = syndrome(key) ^ (bucket0 | (bucket1 << 8))
    for pivot in sorted(SOLVER_BASIS, reverse=True):
        if target >> pivot & 1:
            target ^= SOLVER_BASIS[pivot][0]
            key ^= SOLVER_BASIS[pivot][1]
    return key


def pack_entry(key, action, valid=1):
    word = (key & KEY_MASK) | ((action & ACTION_MASK) << ACTION_LSB) | (valid << VALID_BIT)
    return word | (parity(word) << PARITY_BIT)


def unpack_entry(word):
    return Entry(
        key=word & KEY_MASK,
        action=(word >> ACTION_LSB) & ACTION_MASK,
        valid=(word >> VALID_BIT) & 1,
        parity_ok=parity(word) == 0,
    )


def pack_command(key, action=0):
    return (key & KEY_MASK) | ((action & ACTION_MASK) << ACTION_LSB)


def unpack_command(entry):
    return entry & KEY_MASK, (entry >> ACTION_LSB) & ACTION_MASK


class FlowTable:
    """Two cuckoo tables of 256 buckets by four ways, and the stash.

    banks[n][bucket] holds the 128-bit word of way n mod 4 of table n // 4,
    and stash is a list of (key, action), oldest first. moves lists the
    writes of the last command or retry round in order, as
    Move(source, destination). The last write of each placement has the
    source None (the command entry) or a StashSlot (a retry). search holds
    the breadth-first search of the last placement attempt, or None.
    release selects the free-way rule: from 1.3 a way is free only when its
    valid bit is clear and its word has even parity.
    """

    def __init__(self, stash_depth=STASH_DEPTH, release="1.1"):
        if not 4 <= stash_depth <= 12:
            raise ValueError("stash depth %d outside 4 to 12" % stash_depth)
        self.stash_depth = stash_depth
        self.release = release
        self.clear()

    def clear(self):
        self.banks = [[0] * BUCKETS for _ in range(BANKS)]
        self.stash = []
        self.moves = []
        self.search = None

    # Word access

    def read(self, location):
        return self.banks[bank_of(location)][location.bucket]

    def write(self, location, word):
        self.banks[bank_of(location)][location.bucket] = word

    def candidates(self, key):
        for table in (0, 1):
            bucket = bucket_of(table, key)
            for way in range(WAYS):
                yield Location(table, bucket, way)

    def find(self, key):
        for location in self.candidates(key):
            entry = unpack_entry(self.read(location))
            if entry.valid and entry.key == key:
                return location
        for slot, (stashed_key, _) in enumerate(self.stash):
            if stashed_key == key:
                return StashSlot(slot)
        return None

    # Lookup

    def lookup_result(self, key, release="1.1"):
        # Release 1.1 checks the parity of all eight words read, 1.0 only of matching ways
        hit = False
        action = 0
        actions = set()
        error = False
        for location in self.candidates(key):
            entry = unpack_entry(self.read(location))
            matches = entry.valid and entry.key == key
            if matches:
                hit = True
                action |= entry.action
                actions.add(entry.action)
            if matches or release != "1.0":
                error |= not entry.parity_ok
        for stashed_key, stashed_action in self.stash:
            if stashed_key == key:
                hit = True
                action |= stashed_action
                actions.add(stashed_action)
        error |= len(actions) > 1
        return hit, action, error

    def lookup(self, key):
        hit, action, _ = self.lookup_result(key)
        return hit, action

    # Commands

    def command(self, opcode, entry):
        key, action = unpack_command(entry)
        if opcode == OP_INSERT:
            return self.insert(key, action)
        if opcode == OP_DELETE:
            return self.delete(key)
        if opcode == OP_MODIFY:
            return self.modify(key, action)
        self.moves = []
        self.search = None
        return REJECTED

    def insert(self, key, action):
        self.moves = []
        self.search = None
        if self.find(key) is not None:
            return EXISTS
        if self.place(key, action, None):
            return DONE
        if len(self.stash) < self.stash_depth:
            self.stash.append((key, action))
            return STASHED
        return FULL

    def delete(self, key):
        self.moves = []
        self.search = None
        location = self.find(key)
        if location is None:
            return NOT_FOUND
        if isinstance(location, StashSlot):
            del self.stash[location.slot]
        else:
            self.write(location, 0)
        return DONE

    def modify(self, key, action):
        self.moves = []
        self.search = None
        location = self.find(key)
        if location is None:
            return NOT_FOUND
        if isinstance(location, StashSlot):
            self.stash[location.slot] = (key, action)
        else:
            self.write(location, pack_entry(key, action))
        return DONE

    def retry_round(self):
        """Retry every stash entry once, oldest first, with no preemption.

        Returns a Retry(key, placed, search, moves) for each entry tried.
        """
        self.moves = []
        self.search = None
        results = []
        for key, action in list(self.stash):
            slot = next(i for i, (k, _) in enumerate(self.stash) if k == key)
            first = len(self.moves)
            self.search = None
            placed = self.place(key, action, StashSlot(slot))
            if placed:
                del self.stash[slot]
            results.append(Retry(key, placed, self.search, self.moves[first:]))
        return results

    # Placement

    def is_free(self, word):
        entry = unpack_entry(word)
        if self.release in VALID_ONLY_FREE:
            return not entry.valid
        return not entry.valid and entry.parity_ok

    def free_way(self, table, bucket):
        for way in range(WAYS):
            location = Location(table, bucket, way)
            if self.is_free(self.read(location)):
                return location
        return None

    def place(self, key, action, source):
        word = pack_entry(key, action)

        # try the first free way, table 0 first
        for table in (0, 1):
            location = self.free_way(table, bucket_of(table, key))
            if location is not None:
                self.write(location, word)
                self.moves.append(Move(source, location))
                return True

        # search, then walk the path back
        self.search = self.breadth_first(key)
        if self.search.free is None:
            return False
        destination = self.search.free
        for location in reversed(self.search.path):
            self.write(destination, self.read(location))
            self.moves.append(Move(location, destination))
            destination = location
        self.write(destination, word)
        self.moves.append(Move(source, destination))
        return True

    def alternates(self, table, bucket):
        result = []
        for way in range(WAYS):
            entry = unpack_entry(self.read(Location(table, bucket, way)))
            result.append(bucket_of(1 - table, entry.key))
        return tuple(result)

    def breadth_first(self, key):
        rows = []
        for table in (0, 1):
            bucket = bucket_of(table, key)
            rows.append(Row(table, bucket, 1, None, self.alternates(table, bucket)))

        expanded = 0
        index = 0
        while index < len(rows):
            row = rows[index]
            other = 1 - row.table
            for slot in range(WAYS):
                bucket = row.alternates[slot]
                expanded += 1
                free = self.free_way(other, bucket)
                if free is not None:
                    return Search(expanded, len(rows), self.path_to(rows, index, slot), free)
                if row.level < LEVELS:
                    alternates = self.alternates(other, bucket)
                    rows.append(Row(other, bucket, row.level + 1, (index, slot), alternates))
            index += 1
        return Search(expanded, len(rows), [], None)

    @staticmethod
    def path_to(rows, index, slot):
        path = []
        record = (index, slot)
        while record is not None:
            row = rows[record[0]]
            path.append(Location(row.table, row.bucket, record[1]))
            record = row.parent
        path.reverse()
        return path

    # Checks

    def contents(self):
        found = {}
        for bank in range(BANKS):
            for bucket in range(BUCKETS):
                entry = unpack_entry(self.banks[bank][bucket])
                if entry.valid:
                    found.setdefault(entry.key, []).append(entry.action)
        for key, action in self.stash:
            found.setdefault(key, []).append(action)
        return found

    def check(self):
        for bank in range(BANKS):
            table = bank // WAYS
            for bucket in range(BUCKETS):
                word = self.banks[bank][bucket]
                entry = unpack_entry(word)
                if not entry.valid:
                    if word != 0:
                        raise AssertionError("free way bank %d bucket %d is not zero" % (bank, bucket))
                    continue
                if not entry.parity_ok:
                    raise AssertionError("parity error in bank %d bucket %d" % (bank, bucket))
                if bucket_of(table, entry.key) != bucket:
                    raise AssertionError("key %x in wrong bucket %d of table %d" % (entry.key, bucket, table))
        for key, actions in self.contents().items():
            if len(actions) > 1:
                raise AssertionError("key %x stored %d times" % (key, len(actions)))
        if len(self.stash) > self.stash_depth:
            raise AssertionError("stash holds %d entries" % len(self.stash))


# Self-test

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, name, got, want):
        self.checks += 1
        if got == want:
            return
        self.failures += 1
        if self.failures <= 20:
            print("  FAIL %s: got %s, expected %s" % (name, shorten(got), shorten(want)))


def shorten(value):
    text = repr(value)
    return text if len(text) <= 160 else text[:150] + " ..."


def rank(rows):
    rows = list(rows)
    count = 0
    for bit in range(KEY_WIDTH):
        pivot = next((i for i in range(count, len(rows)) if rows[i] >> bit & 1), None)
        if pivot is None:
            continue
        rows[count], rows[pivot] = rows[pivot], rows[count]
        for i in range(len(rows)):
            if i != count and rows[i] >> bit & 1:
                rows[i] ^= rows[count]
        count += 1
    return count


def check_hashes(test):
    print("hashes")

    # Values worked out by hand from the matrix rows: key bit 0 picks the low
    # bit of every row, key bit 103 the top bit, and the all-ones key the
    # parity of each row's population count.
    known = (
        (0, 0x00, 0x00),
        (1, 0x6C, 0x84),
        (1 << 103, 0xAF, 0xC0),
        (KEY_MASK, 0x70, 0x2D),
    )
    for key, want0, want1 in known:
        test.expect("h0(%x)" % key, h0(key), want0)
        test.expect("h1(%x)" % key, h1(key), want1)

    test.expect("rank of H0", rank(H0_MATRIX), 8)
    test.expect("rank of H1", rank(H1_MATRIX), 8)
    test.expect("rank of H0 and H1", rank(H0_MATRIX + H1_MATRIX), 16)

    generator = random.Random(11)
    for _ in range(200):
        a = generator.getrandbits(KEY_WIDTH)
        b = generator.getrandbits(KEY_WIDTH)
        test.expect("h0 linear", h0(a ^ b), h0(a) ^ h0(b))
        test.expect("h1 linear", h1(a ^ b), h1(a) ^ h1(b))


def check_packing(test):
    print("entry packing")
    test.expect("empty valid entry", pack_entry(0, 0), 3 << 126)
    test.expect("key bit 0 entry", pack_entry(1, 0), (1 << 126) | 1)
    word = pack_entry(0x123456789ABCDEF0123456789A, 0xBEEF)
    test.expect("entry fields", unpack_entry(word), Entry(0x123456789ABCDEF0123456789A, 0xBEEF, 1, True))
    test.expect("entry parity", parity(word), 0)
    test.expect("reserved bits", (word >> 120) & 0x3F, 0)
    test.expect("command entry", unpack_command(pack_command(5, 7) | (0xFF << 120)), (5, 7))
    test.expect("bad parity seen", unpack_entry(word ^ (1 << 40)).parity_ok, False)


def check_commands(test):
    print("direct commands")
    table = FlowTable()
    key = 0x0A0B0C0D0E0F10111213141516
    test.expect("insert", table.insert(key, 0x1234), DONE)
    test.expect("placed in bank 0", table.moves, [Move(None, Location(0, h0(key), 0))])
    test.expect("lookup after insert", table.lookup(key), (True, 0x1234))
    test.expect("insert again", table.insert(key, 0x9999), EXISTS)
    test.expect("modify", table.modify(key, 0x4321), DONE)
    test.expect("lookup after modify", table.lookup(key), (True, 0x4321))
    test.expect("delete", table.delete(key), DONE)
    test.expect("lookup after delete", table.lookup(key), (False, 0))
    test.expect("delete absent", table.delete(key), NOT_FOUND)
    test.expect("modify absent", table.modify(key, 1), NOT_FOUND)
    test.expect("reserved opcode", table.command(OP_RESERVED, pack_command(key, 1)), REJECTED)
    test.expect("command insert", table.command(OP_INSERT, pack_command(key, 2)), DONE)
    test.expect("empty after delete", len(table.contents()), 1)
    table.check()

    # fill one bucket pair with keys of that same pair, so the search fails
    generator = random.Random(5)
    target = (h0(key), h1(key))
    same = [key_with_buckets(target[0], target[1], generator) for _ in range(9)]
    test.expect("key solver", [(h0(other), h1(other)) for other in same], [target] * 9)
    for n, other in enumerate(same[:7]):
        test.expect("fill way %d" % (n + 1), table.insert(other, n), DONE)
    test.expect("eighth way is bank 7", table.moves, [Move(None, Location(1, target[1], 3))])
    test.expect("closed pair stashes", table.insert(same[7], 100), STASHED)
    test.expect("closed pair records", (table.search.expanded, table.search.rows), (168, 42))
    test.expect("stash slot 0", table.stash, [(same[7], 100)])
    table.check()

    # one move: the oldest key of table 0 goes to its free bucket in table 1
    table.clear()
    b0, b1 = 17, 200
    residents = [key_with_buckets(b0, 30 + n, generator) for n in range(4)]
    residents += [key_with_buckets(60 + n, b1, generator) for n in range(4)]
    for n, other in enumerate(residents):
        table.write(Location(n // WAYS, (b0, b1)[n // WAYS], n % WAYS), pack_entry(other, n))
    newcomer = key_with_buckets(b0, b1, generator)
    test.expect("one-move insert", table.insert(newcomer, 99), DONE)
    test.expect("one-move path", table.moves, [
        Move(Location(0, b0, 0), Location(1, 30, 0)),
        Move(None, Location(0, b0, 0)),
    ])
    test.expect("one-move records", (table.search.expanded, table.search.rows), (1, 2))
    test.expect("moved key", table.lookup(residents[0]), (True, 0))
    test.expect("new key", table.lookup(newcomer), (True, 99))
    table.check()


def check_errors(test):
    print("lookup errors")
    table = FlowTable()
    key = 0x55
    table.insert(key, 7)
    location = table.moves[-1].destination
    table.write(location, table.read(location) ^ (1 << 121))
    test.expect("parity error", table.lookup_result(key), (True, 7, True))
    table.write(location, pack_entry(key, 7))
    table.write(Location(1, h1(key), 2), pack_entry(key, 7))
    test.expect("two copies, one action", table.lookup_result(key), (True, 7, False))
    table.write(Location(1, h1(key), 2), pack_entry(key, 9))
    test.expect("two copies, two actions", table.lookup_result(key), (True, 15, True))

    # Upsets that stop a way from matching
    table.clear()
    table.insert(key, 7)
    location = table.moves[-1].destination
    table.write(location, table.read(location) ^ (1 << 3))
    test.expect("key bit flipped", table.lookup_result(key), (False, 0, True))
    test.expect("key bit flipped, release 1.0", table.lookup_result(key, "1.0"), (False, 0, False))
    table.write(location, table.read(location) ^ (1 << 3) ^ (1 << VALID_BIT))
    test.expect("valid bit cleared", table.lookup_result(key), (False, 0, True))
    table.write(location, pack_entry(key, 7))
    other = Location(location.table, location.bucket, (location.way + 1) % WAYS)
    table.write(other, 1 << 60)
    test.expect("odd word beside a hit", table.lookup_result(key), (True, 7, True))
    test.expect("odd word beside a hit, release 1.0", table.lookup_result(key, "1.0"), (True, 7, False))
    table.write(other, 0)
    test.expect("empty ways", table.lookup_result(key), (True, 7, False))


def check_free_rule(test):
    print("free ways by release")
    generator = random.Random(13)
    bucket0, bucket1 = 40, 90
    upset = 1 << VALID_BIT

    # An upset clears the valid bit of the key in bank 0
    for release, way in (("1.1", 0), ("1.2", 0), ("1.3", 1)):
        table = FlowTable(release=release)
        key = key_with_buckets(bucket0, bucket1, generator)
        table.insert(key, 1)
        table.write(Location(0, bucket0, 0), table.read(Location(0, bucket0, 0)) ^ upset)
        newcomer = key_with_buckets(bucket0, bucket1, generator)
        test.expect("insert beside the upset, release %s" % release, table.insert(newcomer, 2), DONE)
        test.expect("way taken, release %s" % release, table.moves, [Move(None, Location(0, bucket0, way))])
        test.expect("upset key, release %s" % release, table.lookup_result(key), (False, 0, way == 1))
    test.expect("cleared word is free in 1.3", FlowTable(release="1.3").is_free(0), True)
    test.expect("valid word is not free", FlowTable(release="1.3").is_free(pack_entry(5, 1)), False)

    # The closed pair fills one way earlier in 1.3, so the eighth insert stashes
    for release, statuses in (("1.1", [DONE] * 8), ("1.3", [DONE] * 7 + [STASHED])):
        table = FlowTable(release=release)
        generator = random.Random(17)
        keys = [key_with_buckets(bucket0, bucket1, generator) for _ in range(9)]
        table.insert(keys[0], 0)
        table.write(Location(0, bucket0, 0), table.read(Location(0, bucket0, 0)) ^ upset)
        test.expect("closed pair, release %s" % release, [table.insert(k, n) for n, k in enumerate(keys[1:])],
                    statuses)
        if release == "1.3":
            test.expect("closed pair records, release 1.3", table.search.expanded, 168)

    # A search treats the odd way as a record and moves its word to the key's other bucket
    for release, expanded in (("1.1", None), ("1.3", 1)):
        table = FlowTable(release=release)
        generator = random.Random(19)
        bucket2 = 150
        key = key_with_buckets(bucket0, bucket2, generator)
        table.insert(key, 7)
        for n in range(7):
            table.insert(key_with_buckets(bucket0, bucket1, generator), n)
        odd = table.read(Location(0, bucket0, 0)) ^ upset
        table.write(Location(0, bucket0, 0), odd)
        newcomer = key_with_buckets(bucket0, bucket1, generator)
        test.expect("insert into a full pair, release %s" % release, table.insert(newcomer, 9), DONE)
        test.expect("records, release %s" % release, table.search and table.search.expanded, expanded)
        if release == "1.3":
            test.expect("odd word moved", table.read(Location(1, bucket2, 0)), odd)
            test.expect("key still errors", table.lookup_result(key), (False, 0, True))
            settler = key_with_buckets(bucket0, bucket2, generator)
            test.expect("insert beside the moved word", table.insert(settler, 3), DONE)
            test.expect("odd way passed over", table.moves, [Move(None, Location(1, bucket2, 1))])
        else:
            test.expect("odd way written over", table.moves, [Move(None, Location(0, bucket0, 0))])
            test.expect("key lost silently", table.lookup_result(key), (False, 0, False))


def check_fill(test):
    print("fill, search, stash and retry")
    generator = random.Random(2024)
    table = FlowTable()
    shadow = {}
    statuses = [0] * len(STATUS_NAMES)
    path_lengths = {}
    expanded_most = 0

    # fill past the point where searches fail
    while statuses[FULL] == 0:
        key = generator.getrandbits(KEY_WIDTH)
        action = generator.getrandbits(ACTION_WIDTH)
        before = ([list(bank) for bank in table.banks], list(table.stash))
        status = table.insert(key, action)
        statuses[status] += 1
        if status in (DONE, STASHED):
            shadow[key] = action
        if table.search is not None:
            expanded_most = max(expanded_most, table.search.expanded)
            if table.search.free is not None:
                length = len(table.search.path)
                path_lengths[length] = path_lengths.get(length, 0) + 1
                copies = [move for move in table.moves if isinstance(move.source, Location)]
                test.expect("moves equal path length", len(copies), length)
            else:
                test.expect("failed search records", table.search.expanded, 168)
                test.expect("failed search rows", table.search.rows, 42)
        if status in (EXISTS, FULL):
            test.expect("nothing changes on %s" % STATUS_NAMES[status], (table.banks, table.stash), before)
        if sum(statuses) % 64 == 0:
            table.check()
        if len(shadow) > 2100:
            break

    table.check()
    print("  %d inserts: %s" % (sum(statuses), ", ".join(
        "%s %d" % (STATUS_NAMES[n], count) for n, count in enumerate(statuses) if count)))
    print("  paths by moves: %s, most records expanded %d" % (
        ", ".join("%d: %d" % item for item in sorted(path_lengths.items())), expanded_most))
    test.expect("stash filled", len(table.stash), table.stash_depth)
    test.expect("reached full", statuses[FULL] > 0, True)
    for length in (1, 2, 3):
        test.expect("path of %d moves seen" % length, path_lengths.get(length, 0) > 0, True)
    test.expect("contents", {key: actions[0] for key, actions in table.contents().items()}, shadow)
    for key, action in shadow.items():
        test.expect("lookup %x" % key, table.lookup(key), (True, action))

    # delete a third, then retry the stash
    for key in list(shadow)[::3]:
        test.expect("delete", table.delete(key), DONE)
        del shadow[key]
    stashed = [key for key, _ in table.stash]
    results = table.retry_round()
    test.expect("retry order", [result.key for result in results], stashed)
    placed = sum(1 for result in results if result.placed)
    print("  retry round placed %d of %d stash entries" % (placed, len(results)))
    test.expect("retry placed some", placed > 0, True)
    test.expect("stash shrank", len(table.stash), len(stashed) - placed)
    stash_writes = [move for move in table.moves if isinstance(move.source, StashSlot)]
    test.expect("one stash write per placement", len(stash_writes), placed)
    test.expect("contents after retry", {key: actions[0] for key, actions in table.contents().items()}, shadow)
    table.check()

    # stash entries answer modify and delete
    if table.stash:
        key, _ = table.stash[0]
        test.expect("modify in stash", table.modify(key, 0xAAAA), DONE)
        test.expect("lookup in stash", table.lookup(key), (True, 0xAAAA))
        test.expect("insert of stashed key", table.insert(key, 1), EXISTS)
        test.expect("delete in stash", table.delete(key), DONE)
        test.expect("gone from stash", table.find(key), None)


def selftest():
    test = SelfTest()
    check_hashes(test)
    check_packing(test)
    check_commands(test)
    check_errors(test)
    check_free_rule(test)
    check_fill(test)
    print("%d checks, %d failed" % (test.checks, test.failures))
    print("SELFTEST %s" % ("PASS" if test.failures == 0 else "FAIL"))
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.nadir_model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--hash", metavar="KEY", help="print h0 and h1 of a hexadecimal key")
    arguments = parser.parse_args()
    if arguments.hash:
        key = int(arguments.hash, 16)
        print("h0 %02x h1 %02x" % (h0(key), h1(key)))
    if arguments.selftest:
        return 0 if selftest() else 1
    if not arguments.hash:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
