import ecc
from transactions import Channel, ProtocolError, GROUP_LINES, OK, CORRECTED, UNCORRECTABLE, ERROR, words_of


class Failure(Exception):
    pass


def expect(condition, text):
    if not condition:
        raise Failure(text)


def pattern(seed):
    return bytes((seed * 37 + index * 11 + 5) & 0xFF for index in range(32))


def settle(channel):
    channel.execute()
    channel.deliver()


def dram_check_bytes(channel, line):
    check = channel.read_dram(channel.check_line(line // GROUP_LINES))
    base = 4 * (line % GROUP_LINES)
    return list(check[base:base + 4])


# REVIEW CASES

def read_then_write(fault):
    channel = Channel(fault=fault)
    channel.preload(3, pattern(1))
    channel.foreground("read", 3, tag=1)
    settle(channel)
    channel.foreground("read", 3, tag=2)
    channel.foreground("write", 3, pattern(2))
    settle(channel)
    channel.foreground("read", 3, tag=3)
    settle(channel)
    expect(channel.responses[1] == (2, 3, pattern(1), OK), "read in flight did not return the old line OK")
    expect(channel.responses[2] == (3, 3, pattern(2), OK), "read after the write did not return the new line")


def fill_without_pin(fault):
    channel = Channel(cache_entries=1, fault=fault)
    channel.preload(3, pattern(1))
    channel.preload(4, pattern(2))
    channel.foreground("read", 3, tag=1)
    channel.foreground("read", 4, tag=2)
    channel.foreground("write", 41, pattern(3))
    settle(channel)
    expect(channel.log.count("check read") == 1, "second read of the group issued its own fill")
    expect([r[3] for r in channel.responses] == [OK, OK], "reads sharing one fill were not decoded OK")
    expect([entry.group for entry in channel.entries] == [5], "evicted group came back through its fill")


def stale_fill_broadcast(fault):
    channel = Channel(cache_entries=1, fault=fault)
    channel.preload(3, pattern(1))
    channel.foreground("read", 3, tag=1)
    channel.foreground("write", 3, pattern(2))
    channel.foreground("write", 41, pattern(3))
    channel.foreground("read", 3, tag=2)
    settle(channel)
    expect(channel.log == ["check read", "data read", "data write", "check write", "data write",
                           "check write", "check read", "data read"], f"command stream {channel.log}")
    expect(channel.responses == [(1, 3, pattern(1), OK), (2, 3, pattern(2), OK)],
           "read after an eviction took its check bytes from the older fill")


def stale_fill_merge(fault):
    channel = Channel(cache_entries=1, fault=fault)
    channel.preload(3, pattern(1))
    channel.preload(4, pattern(4))
    channel.foreground("read", 3, tag=1)
    channel.foreground("write", 3, pattern(2))
    channel.foreground("write", 41, pattern(3))
    channel.foreground("read", 4, tag=2)
    settle(channel)
    channel.foreground("read", 3, tag=3)
    settle(channel)
    expect(channel.responses[-1] == (3, 3, pattern(2), OK), "older fill merged into a newer allocation")


def scrub_of_dirty_line(fault):
    channel = Channel(cache_entries=1, fault=fault)
    for line in range(8):
        channel.preload(line, pattern(10 + line))
    channel.foreground("write", 2, pattern(2))
    channel.scrub_open(0, 8)
    expect(channel.log[1:4] == ["check write", "check read", "data read"],
           "dirty check line not written back directly ahead of the scrub check read")
    channel.foreground("write", 41, pattern(3))
    settle(channel)
    channel.scrub_decode()
    channel.scrub_close()
    settle(channel)
    expect((channel.ce_count, channel.ue_count) == (0, 0), "clean lines reported with errors by the scrub")
    expect(channel.read_dram(2) == pattern(2), "scrub changed the newest data")


def writeback_against_write(fault):
    for already_in_lane in (False, True):
        channel = Channel(fault=fault)
        channel.preload(9, pattern(1), flips=[5])
        channel.scrub_open(9, 1)
        settle(channel)
        channel.scrub_decode()
        if already_in_lane:
            channel.scrub_close()
        channel.foreground("write", 9, pattern(2))
        if not already_in_lane:
            channel.scrub_close()
        settle(channel)
        expect(channel.read_dram(9) == pattern(2), "foreground write lost to a scrub write-back")
        expect(channel.ce_count == int(already_in_lane), "cancelled line counted, or uncancelled one not")
        channel.foreground("read", 9, tag=1)
        settle(channel)
        expect(channel.responses[-1] == (1, 9, pattern(2), OK), "line not readable after the collision")


def scrub_one_uncorrectable_word(fault):
    channel = Channel(fault=fault)
    good = pattern(7)
    channel.preload(12, good, flips=[3, 130, 131])
    stored = channel.read_dram(12)
    old_checks = dram_check_bytes(channel, 12)
    channel.scrub_open(12, 1)
    settle(channel)
    channel.scrub_decode()
    channel.scrub_close()
    channel.clean()
    settle(channel)
    words, checks = words_of(channel.read_dram(12)), dram_check_bytes(channel, 12)
    expect(words[0] == words_of(good)[0], "correctable word not written back")
    expect(words[2] == words_of(stored)[2] and checks[2] == old_checks[2], "uncorrectable word overwritten")
    expect([checks[w] for w in (0, 1, 3)] == [ecc.encode(words[w]) for w in (0, 1, 3)], "check bytes not merged")
    expect((channel.ce_count, channel.ue_count) == (1, 1), "scrub counts wrong")
    channel.foreground("read", 12, tag=1)
    settle(channel)
    tag, _, data, status = channel.responses[-1]
    expect(status == UNCORRECTABLE, "uncorrectable word no longer visible")
    expect(words_of(data)[0] == words_of(good)[0] and words_of(data)[2] == words_of(stored)[2], "read data wrong")


def check_bit_error(fault):
    channel = Channel(fault=fault)
    channel.preload(20, pattern(5), flips=[256 + 8 + 2])
    channel.foreground("read", 20, tag=1)
    settle(channel)
    expect(channel.responses[-1] == (1, 20, pattern(5), CORRECTED), "check-bit error not reported as corrected")
    channel.scrub_open(20, 1)
    settle(channel)
    channel.scrub_decode()
    channel.scrub_close()
    channel.clean()
    settle(channel)
    expect(dram_check_bytes(channel, 20) == [ecc.encode(w) for w in words_of(pattern(5))], "check byte not merged")
    expect(channel.log.count("data write") == 0, "check-bit error wrote the data line")


# RESETS

def dfi_reset_in_traffic(fault):
    channel = Channel(drain=256, fault=fault)
    channel.preload(3, pattern(1))
    channel.preload(30, pattern(2))
    channel.foreground("read", 3, tag=1)
    channel.foreground("write", 30, pattern(3))
    channel.foreground("read", 30, tag=2)
    channel.scrub_open(40, 2)
    channel.execute(2)
    channel.dfi_reset()
    expect(channel.responses == [(1, 3, None, ERROR), (2, 30, None, ERROR)], "outstanding reads not answered ERROR")
    expect(channel.read_dram(30) == pattern(2), "write not driven before the reset reached DRAM")
    expect(channel.scrub_done == [ERROR] and not channel.entries, "window or cache survived the DFI reset")
    expect(not channel.foreground("read", 3) and channel.dfi_write_command() is None, "accepted during drain")
    channel.advance(255)
    expect(not channel.foreground("write", 30, pattern(4)), "accepted one cycle before the drain ended")
    channel.advance(1)
    expect(channel.foreground("read", 3, tag=3), "first access after the drain refused")
    expect(channel.foreground("write", 30, pattern(4)), "write after the drain refused")
    settle(channel)
    expect(channel.responses[-1] == (3, 3, None, ERROR), "read with CHAN_READY clear not answered ERROR")
    expect(channel.read_dram(30) == pattern(4), "write with CHAN_READY clear not carried out")
    channel.chan_ready = True
    channel.foreground("read", 30, tag=4)
    settle(channel)
    expect(channel.responses[-1] == (4, 30, pattern(4), OK), "read after CHAN_READY set failed")
    channel.foreground("read", 30, tag=5)
    channel.chan_ready = False
    channel.foreground("read", 3, tag=6)
    settle(channel)
    expect(channel.responses[-2:] == [(5, 30, pattern(4), OK), (6, 3, None, ERROR)], "ERROR answer out of order")


def core_reset(fault):
    for planned in (False, True):
        channel = Channel(drain=8, fault=fault)
        channel.preload(3, pattern(1))
        channel.foreground("write", 3, pattern(2))
        if planned:
            channel.clean()
            expect(not channel.clean_done(), "clean done with a write waiting")
        settle(channel)
        expect(channel.clean_done() == planned, "clean done while check bytes are dirty")
        channel.foreground("read", 3, tag=1)
        channel.core_reset()
        expect(channel.responses == [] and not channel.dfi_read_data(), "core reset left a read behind")
        channel.advance(8)
        channel.chan_ready = True
        channel.foreground("read", 3, tag=2)
        settle(channel)
        status = channel.responses[-1][3]
        expect((status == OK) == planned, "dirty check bytes outlived a core reset, or clean ones were lost")


CASES = [read_then_write, fill_without_pin, stale_fill_broadcast, stale_fill_merge, scrub_of_dirty_line,
         writeback_against_write, scrub_one_uncorrectable_word, check_bit_error, dfi_reset_in_traffic, core_reset]


def run(fault):
    failed = []
    for case in CASES:
        try:
            case(fault)
        except (Failure, ProtocolError) as problem:
            failed.append(case.__name__)
            print(f"{case.__name__}: {problem}")
    if failed:
        print(f"transactions self-test: FAIL, {len(failed)} of {len(CASES)} cases")
        return 1
    print(f"transactions self-test: PASS, {len(CASES)} cases")
    return 0
