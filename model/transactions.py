#!/usr/bin/env python3
import argparse
import sys

import ecc

OK, CORRECTED, UNCORRECTABLE, ERROR = 0, 1, 2, 3
WORDS = 4
GROUP_LINES = 8
LINE_BITS = 29
FAULTS = ("copy", "broadcast", "merge", "writeback", "lock", "mask")


class ProtocolError(Exception):
    pass


def words_of(data):
    return [int.from_bytes(data[8 * w:8 * w + 8], "little") for w in range(WORDS)]


def line_of(words):
    return b"".join(word.to_bytes(8, "little") for word in words)


def decode(data, checks):
    """Correct a line against its four check bytes: (data, status, per-word classes, syndromes)."""
    fixed, classes, syndromes = [], [], []
    for word, check in zip(words_of(data), checks):
        value, kind, syndrome = ecc.correct(word, check)
        fixed.append(value)
        classes.append(kind)
        syndromes.append(syndrome)
    if ecc.UNCORRECTABLE in classes:
        status = UNCORRECTABLE
    elif any(kind != ecc.OK for kind in classes):
        status = CORRECTED
    else:
        status = OK
    return line_of(fixed), status, classes, syndromes


class Entry:
    def __init__(self, group):
        self.group = group
        self.data = bytearray(32)
        self.valid = [False] * 32
        self.dirty = [False] * 32
        self.fill = None                       # the one fill this allocation waits for


class Read:
    def __init__(self, kind, line, group, tag=0):
        self.kind = kind                       # fill, read, scrub_check, scrub_data
        self.line = line
        self.group = group
        self.tag = tag
        self.copy = [0] * WORDS
        self.copy_valid = [False] * WORDS
        self.fill = None
        self.value = None
        self.error = False


class Channel:
    def __init__(self, check_base=0x3_0000_0000, cache_entries=4, drain=256, fault=None):
        self.check_base_line = (check_base >> 5) & ((1 << LINE_BITS) - 1)
        self.capacity = cache_entries
        self.drain_cycles = drain
        self.fault = fault
        self.dram = {}
        self.entries = []                      # least recently used first
        self.commands = []                     # issued, not yet on the DFI
        self.returned = []                     # read data in the lane, not yet processed
        self.reads = []                        # expected-read queue, in issue order
        self.responses = []
        self.log = []                          # every command, as the controller sees it
        self.ce_count = 0
        self.ue_count = 0
        self.chan_ready = True
        self.busy = 0
        self.window = None
        self.cancel = set()
        self.staged_check = None
        self.staged = {}
        self.outcomes = {}
        self.scrub_done = []

    # ADDRESSING

    def check_line(self, group):
        return (self.check_base_line + group) & ((1 << LINE_BITS) - 1)

    def read_dram(self, line):
        return bytes(self.dram.get(line, bytes(32)))

    def write_dram(self, line, data, written):
        current = bytearray(self.read_dram(line))
        for byte in range(32):
            if written[byte]:
                current[byte] = data[byte]
        self.dram[line] = bytes(current)

    def preload(self, line, data, flips=()):
        """Put a line and its check bytes into DRAM, with stored bits flipped (0 to 255 data, 256+ check)."""
        words = words_of(data)
        checks = [ecc.encode(word) for word in words]
        for bit in flips:
            if bit < 256:
                words[bit // 64] ^= 1 << (bit % 64)
            else:
                checks[(bit - 256) // 8] ^= 1 << ((bit - 256) % 8)
        self.dram[line] = line_of(words)
        group, position = line // GROUP_LINES, line % GROUP_LINES
        check = bytearray(self.read_dram(self.check_line(group)))
        check[4 * position:4 * position + 4] = bytes(checks)
        self.dram[self.check_line(group)] = bytes(check)

    # CACHE

    def find(self, group):
        for entry in self.entries:
            if entry.group == group:
                self.entries.remove(entry)
                self.entries.append(entry)
                return entry
        return None

    def write_back(self, entry):
        if any(entry.dirty):
            self.issue("write", self.check_line(entry.group), bytes(entry.data), list(entry.dirty), check=True)
            entry.dirty = [False] * 32

    def allocate(self, group):
        if len(self.entries) == self.capacity:
            self.write_back(self.entries.pop(0))
        entry = Entry(group)
        self.entries.append(entry)
        return entry

    def merge(self, line, checks, wmask):
        group, position = line // GROUP_LINES, line % GROUP_LINES
        entry = self.find(group) or self.allocate(group)
        for word in range(WORDS):
            if (wmask >> word) & 1:
                byte = 4 * position + word
                entry.data[byte] = checks[word]
                entry.valid[byte] = True
                entry.dirty[byte] = True

    def clean(self):
        for entry in self.entries:
            self.write_back(entry)
        return self.clean_done()

    def clean_done(self):
        writes_waiting = any(command[0] == "write" for command in self.commands)
        return not any(any(entry.dirty) for entry in self.entries) and not writes_waiting

    # LANE REQUESTS, IN THE CHANNEL'S ONE ORDER

    def issue(self, kind, line, data=None, written=None, check=False, read=None):
        self.commands.append((kind, line, data, written, check, read))
        self.log.append(("check " if check else "data ") + kind)
        if read is not None:
            self.reads.append(read)

    def accept(self, kind, line, data=None, wmask=0xF, tag=0):
        if self.busy:
            return False
        group, position = line // GROUP_LINES, line % GROUP_LINES

        if kind == "read" and not self.chan_ready:
            # Answered ERROR behind the reads ahead of it, without a DRAM read.
            read = Read("read", line, group, tag)
            read.error = True
            self.commands.append(("none", line, None, None, False, read))
            self.reads.append(read)
        elif kind == "read":
            read = Read("read", line, group, tag)
            entry = self.find(group)
            for word in range(WORDS):
                byte = 4 * position + word
                if entry is not None and entry.valid[byte]:
                    read.copy[word] = entry.data[byte]
                    read.copy_valid[word] = True
            if not all(read.copy_valid):
                if entry is None or entry.fill is None:
                    entry = entry or self.allocate(group)
                    fill = Read("fill", self.check_line(group), group)
                    entry.fill = fill
                    self.issue("read", fill.line, check=True, read=fill)
                read.fill = entry.fill
            self.issue("read", line, read=read)
        elif kind in ("write", "scrub_writeback"):
            if self.fault == "mask":
                wmask = 0xF
            words = words_of(data)
            self.merge(line, [ecc.encode(word) for word in words], wmask)
            written = [bool((wmask >> (byte // 8)) & 1) for byte in range(32)]
            self.issue("write", line, data, written)
        elif kind == "merge":
            self.merge(line, list(data[:4]), wmask)
        elif kind == "scrub_check":
            entry = self.find(group)
            if entry is not None and self.fault != "writeback":
                self.write_back(entry)
            self.issue("read", self.check_line(group), check=True, read=Read("scrub_check", line, group))
        elif kind == "scrub_data":
            self.issue("read", line, read=Read("scrub_data", line, group))
        else:
            raise ProtocolError(f"unknown request {kind}")
        return True

    # CONTROLLER AND DRAM, IN COMMAND ORDER

    def execute(self, count=None):
        while self.commands and count != 0:
            kind, line, data, written, _, read = self.commands.pop(0)
            if kind == "write":
                self.write_dram(line, data, written)
            elif kind == "read":
                read.value = self.read_dram(line)
                self.returned.append(read)
            else:
                self.returned.append(read)
            count = None if count is None else count - 1

    # RETURN PATH

    def deliver(self, count=None):
        while self.returned and count != 0:
            read = self.returned.pop(0)
            if not self.reads or self.reads[0] is not read:
                raise ProtocolError("read data out of order")
            self.reads.pop(0)
            getattr(self, "return_" + read.kind)(read)
            count = None if count is None else count - 1

    def return_fill(self, fill):
        line_bytes = fill.value
        waiting = [read for read in self.reads if read.kind == "read" and not all(read.copy_valid)]
        for read in waiting:
            if read.fill is fill or (self.fault == "broadcast" and read.group == fill.group):
                base = 4 * (read.line % GROUP_LINES)
                for word in range(WORDS):
                    if not read.copy_valid[word]:
                        read.copy[word] = line_bytes[base + word]
                        read.copy_valid[word] = True
        for entry in self.entries:
            if entry.fill is fill or (self.fault == "merge" and entry.group == fill.group):
                for byte in range(32):
                    if not entry.valid[byte]:
                        entry.data[byte] = line_bytes[byte]
                        entry.valid[byte] = True
                if entry.fill is fill:
                    entry.fill = None

    def return_read(self, read):
        if read.error:
            self.responses.append((read.tag, read.line, None, ERROR))
            return
        checks = read.copy
        if self.fault == "copy":
            entry = self.find(read.group)
            base = 4 * (read.line % GROUP_LINES)
            if entry is not None and all(entry.valid[base:base + 4]):
                checks = list(entry.data[base:base + 4])
        if not all(read.copy_valid):
            raise ProtocolError("read decoded without its check bytes")
        data, status, classes, _ = decode(read.value, checks)
        self.count(classes)
        self.responses.append((read.tag, read.line, data, status))

    def count(self, classes):
        self.ce_count += sum(kind in (ecc.DATA, ecc.CHECK) for kind in classes)
        self.ue_count += classes.count(ecc.UNCORRECTABLE)

    def return_scrub_check(self, read):
        self.staged_check = read.value

    def return_scrub_data(self, read):
        self.staged[read.line] = read.value

    # TOP: MULTIPLEXER, LOCK AND SCRUB

    def foreground(self, kind, line, data=None, tag=0):
        if kind == "write" and self.window is not None and line in self.window and self.fault != "lock":
            self.cancel.add(line)
        return self.accept(kind, line, data, tag=tag)

    def scrub_open(self, first, count):
        self.window = range(first, first + count)
        self.cancel = set()
        self.staged = {}
        self.accept("scrub_check", first)
        for line in self.window:
            self.accept("scrub_data", line)

    def scrub_decode(self):
        """Decode every staged line of the window against the staged check line."""
        self.outcomes = {}
        for line in self.window:
            base = 4 * (line % GROUP_LINES)
            data, _, classes, _ = decode(self.staged[line], list(self.staged_check[base:base + 4]))
            self.outcomes[line] = (data, classes)

    def scrub_close(self):
        """Count, write back and merge every line that no foreground write cancelled, then free the lock."""
        for line in self.window:
            if line in self.cancel:
                continue
            data, classes = self.outcomes[line]
            self.count(classes)
            keep = sum(1 << word for word in range(WORDS) if classes[word] != ecc.UNCORRECTABLE)
            if ecc.DATA in classes:
                self.accept("scrub_writeback", line, data, keep)
            elif ecc.CHECK in classes:
                checked = sum(1 << word for word in range(WORDS) if classes[word] == ecc.CHECK)
                fixed = bytes(ecc.encode(word) for word in words_of(data))
                self.accept("merge", line, fixed + bytes(28), checked)
        self.window = None
        self.scrub_done.append(OK)

    # RESETS

    def dfi_reset(self):
        self.drop_commands()
        for read in self.reads:
            if read.kind == "read":
                self.responses.append((read.tag, read.line, None, ERROR))
        if self.window is not None:
            self.scrub_done.append(ERROR)
        self.core_state_reset()
        self.chan_ready = False

    def core_reset(self):
        self.drop_commands()
        self.core_state_reset()
        self.chan_ready = False

    def drop_commands(self):
        self.commands = []
        self.returned = []

    def core_state_reset(self):
        self.entries = []
        self.reads = []
        self.window = None
        self.busy = self.drain_cycles

    def advance(self, cycles):
        self.busy = max(0, self.busy - cycles)

    def dfi_write_command(self):
        """A write command pulse on the DFI: the driven bytes, or None for fully masked data."""
        if self.busy or not any(command[0] == "write" for command in self.commands):
            return None
        while self.commands[0][0] != "write":
            self.execute(1)
        self.execute(1)
        return True

    def dfi_read_data(self):
        """Read data with no read outstanding: the lane discards it."""
        return bool(self.reads) and not self.busy


def main():
    parser = argparse.ArgumentParser(description="transaction-level model of one channel")
    parser.add_argument("--self-test", action="store_true", help="play the review cases and check them")
    parser.add_argument("--fault", choices=FAULTS, help="break one rule, to see the self-test fail")
    args = parser.parse_args()
    if args.self_test:
        import transaction_cases
        return transaction_cases.run(args.fault)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
