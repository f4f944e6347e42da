#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : capture unit test vectors and expected sweeps
# ============================================================================
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import capture  # noqa: E402

# ----------------------------------------------------------------------------
# Timing of the unit
# ----------------------------------------------------------------------------
SKID_ARRIVAL = 7
SKID_DEPTH   = 8
WINDOW_LIMIT = 992

# Table accesses. A request on a free port is issued in the next cycle, one
# that waits is issued in the gap of line t in cycle t + 2, and win_ack rises
# three cycles after the issue. A request still waiting in the last cycle of
# the wait limit is acknowledged with win_error at the end of that cycle.
ISSUE_AFTER_GAP   = 2
ACK_AFTER_ISSUE   = 3
ACK_AFTER_GAP     = ISSUE_AFTER_GAP + ACK_AFTER_ISSUE
ACK_FREE_PORT     = 1 + ACK_AFTER_ISSUE
WINDOW_WAIT_LIMIT = 1024


class Stream:
    def __init__(self, generator):
        self.generator = generator
        self.lines = []
        self.config = dict(enable=1, bist=0, clear=0, window_start=0, update_shift=4,
                           update_en=1, correct_en=1, fit_threshold=4, access=0, access_word=0, access_delay=0,
                           access_write=0, access_refused=0)

    def idle(self, cycles):
        for _ in range(cycles):
            self.beat(0, 0, 0, 0)

    def beat(self, valid, start, direction, data):
        line = dict(self.config)
        line.update(valid=valid, start=start, dir=direction, data=data)
        self.lines.append(line)

    def sweep(self, direction, beats=512, gap_rate=0.0, samples=None, gap_before=None):
        if samples is None:
            samples = [self.generator.randint(-32768, 32767) for _ in range(4 * beats)]
        for b in range(beats):
            while self.generator.random() < gap_rate:
                self.beat(0, 0, 0, self.generator.getrandbits(64))
            if b == gap_before:
                self.beat(0, 0, 0, self.generator.getrandbits(64))
            word = capture.pack_word(samples[4 * b:4 * b + 4])
            self.beat(1, 1 if b == 0 else 0, direction, word)
        return samples

    def clear_pulse(self, direction):
        self.config["clear"] = 1 << direction
        self.idle(2)
        self.config["clear"] = 0


def frame(lines):
    # beat of line t is framed in cycle t + 1 and reaches the skid buffer in cycle t + 7
    arrivals = {}
    sweeps = []
    in_sweep = False
    count = 0
    framing_errors = 0
    for t, line in enumerate(lines):
        enable = lines[t + 1]["enable"] if t + 1 < len(lines) else line["enable"]
        start = line["valid"] and line["start"] and enable
        if start and in_sweep:
            framing_errors += 1
        if start:
            sweeps.append(dict(dir=line["dir"], words=[]))
            in_sweep = True
            count = 0
        if line["valid"] and in_sweep:
            sweep = sweeps[-1]
            arrivals[t + SKID_ARRIVAL] = dict(start=bool(start), dir=sweep["dir"], sweep=len(sweeps) - 1,
                                              beat=count)
            sweep["words"].append(line["data"])
            count += 1
            if count == 512:
                in_sweep = False
    return arrivals, sweeps, framing_errors


def run_buffer(lines, arrivals, holds, total):
    fifo = []
    half_free = [True, True]
    last_half = 1
    writing = False
    write_half = 0
    write_count = 0
    current = None
    discard = False
    pending = [True, True]
    clear_seen = 0
    releases = {}
    handoffs = []
    accepted = 0
    dropped = 0
    drop_cycles = []

    for c in range(total):
        line = lines[c] if c < len(lines) else lines[-1]
        release = [False, False]
        if c in releases:
            release[releases[c]] = True
        head = fifo[0] if fifo else None
        abort = head is not None and head["start"] and writing
        abort_mask = [abort and write_half == h for h in (0, 1)]
        available = [half_free[h] or release[h] or abort_mask[h] for h in (0, 1)]
        accept_half = 1 - last_half if available[1 - last_half] else last_half
        accept = head is not None and head["start"] and not head["drop"] and any(available)
        pop = head is not None and (not head["start"] or head["drop"] or accept)
        write_beat = head is not None and (accept if head["start"] else writing)
        last_beat = write_beat and not head["start"] and write_count == 511
        if write_beat and not head["start"]:
            assert head["sweep"] == current["sweep"] and head["beat"] == write_count

        arrival = arrivals.get(c)
        arriving = arrival is not None and (arrival["start"] or not discard)
        overflow = arriving and len(fifo) == SKID_DEPTH and not pop
        bist_drop = arriving and arrival["start"] and line["bist"] and not overflow
        drop = overflow or bist_drop
        if drop:
            dropped += 1
            drop_cycles.append(c)

        restore = [abort and current["clear"] and current["dir"] == d for d in (0, 1)]
        clear_available = [pending[d] or restore[d] for d in (0, 1)]
        if accept:
            accepted += 1
            window_start = min(line["window_start"], WINDOW_LIMIT)
            current = dict(sweep=head["sweep"], dir=head["dir"], clear=clear_available[head["dir"]],
                           correct_en=line["correct_en"], update_en=line["update_en"],
                           update_shift=line["update_shift"], window_start=window_start,
                           fit_threshold=line["fit_threshold"], half=accept_half, accept_cycle=c)
        event = [bool(line["clear"] >> d & 1) and not (clear_seen >> d & 1) for d in (0, 1)]
        consume = [accept and head["dir"] == d for d in (0, 1)]
        pending = [(clear_available[d] and not consume[d]) or event[d] for d in (0, 1)]
        clear_seen = line["clear"]

        if pop:
            fifo.pop(0)
        if overflow:
            fifo.clear()
        if push_entry := (arrival if arriving and not overflow else None):
            fifo.append(dict(push_entry, drop=bist_drop))
        if drop:
            discard = True
        elif arriving and arrival["start"]:
            discard = False

        half_free = [(half_free[h] or release[h] or abort_mask[h]) and not (accept and accept_half == h)
                     for h in (0, 1)]
        if accept:
            writing = True
            write_half = accept_half
            write_count = 1
            last_half = accept_half
        elif abort or last_beat:
            writing = False
        elif write_beat:
            write_count += 1

        if last_beat:
            ready_cycle = c + 1
            index = len(handoffs)
            hold = holds[index % len(holds)]
            assert ready_cycle + hold not in releases
            releases[ready_cycle + hold] = write_half
            handoffs.append(dict(current, tag=index % 8, ready_cycle=ready_cycle))
    return handoffs, accepted, dropped, drop_cycles


def write_case(directory, stream, holds, window, tail=2000):
    os.makedirs(directory, exist_ok=True)
    lines = stream.lines + [dict(stream.lines[-1], valid=0, start=0, clear=0, access=0)] * tail
    total = len(lines)
    arrivals, sweeps, framing_errors = frame(lines)
    handoffs, accepted, dropped, drop_cycles = run_buffer(lines, arrivals, holds, total)

    with open(os.path.join(directory, "stimulus.hex"), "w") as out:
        for line in lines:
            packed = (line["data"] | line["valid"] << 64 | line["start"] << 65 | line["dir"] << 66
                      | line["enable"] << 67 | line["bist"] << 68 | line["clear"] << 69
                      | line["window_start"] << 71 | line["update_shift"] << 81 | line["update_en"] << 85
                      | line["correct_en"] << 86 | line["fit_threshold"] << 87 | line["access"] << 91
                      | line["access_word"] << 92 | line["access_delay"] << 101 | line["access_write"] << 112
                      | line["access_refused"] << 113)
            out.write(f"{packed:032x}\n")
    with open(os.path.join(directory, "window.hex"), "w") as out:
        for word in capture.window_words(window):
            out.write(f"{word:016x}\n")
    with open(os.path.join(directory, "holds.hex"), "w") as out:
        for hold in holds:
            out.write(f"{hold:08x}\n")
    with open(os.path.join(directory, "expected.hex"), "w") as out:
        for handoff in handoffs:
            sweep = sweeps[handoff["sweep"]]
            samples = []
            for word in sweep["words"]:
                samples += capture.unpack_word(word)
            v, norm = capture.window_sweep(samples, window, sweep["dir"])
            descriptor = (handoff["tag"] << 26 | handoff["dir"] << 25 | handoff["clear"] << 24
                          | handoff["correct_en"] << 23 | handoff["update_en"] << 22
                          | handoff["update_shift"] << 18 | handoff["window_start"] << 8
                          | handoff["fit_threshold"] << 4 | norm)
            header = handoff["ready_cycle"] << 32 | handoff["half"] << 31 | descriptor
            out.write(f"{header:016x}\n")
            for word in capture.sweep_words(v):
                out.write(f"{word:016x}\n")
    with open(os.path.join(directory, "summary.hex"), "w") as out:
        accesses = sum(line["access"] for line in lines)
        out.write(f"{total:08x}\n{len(handoffs):08x}\n{dropped:08x}\n{framing_errors:08x}\n{len(holds):08x}\n"
                  f"{accepted:08x}\n{accesses:08x}\n")
    return len(handoffs), dropped, framing_errors


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_window(generator):
    window = generator.sample(range(1, 65536), 2048)
    stream = Stream(generator)
    stream.idle(20)
    stream.config.update(window_start=100, update_shift=3, fit_threshold=7)
    stream.sweep(0, gap_rate=0.2)
    stream.config.update(window_start=1000, update_shift=0, update_en=0, correct_en=0)
    stream.sweep(1, gap_rate=0.1)
    stream.config.update(window_start=992, update_shift=15, update_en=1, fit_threshold=0)
    stream.sweep(1)
    extreme = [-32768, 32767] * 1024
    stream.sweep(0, samples=extreme)
    stream.sweep(0, samples=[0, -1] * 1024)
    stream.idle(50)
    return stream, [512, 512, 512, 512, 512], window


def case_framing(generator):
    window = [generator.randint(0, 65535) for _ in range(2048)]
    stream = Stream(generator)
    stream.idle(10)
    for _ in range(30):
        stream.beat(1, 0, 0, generator.getrandbits(64))
    stream.sweep(0, beats=100)
    stream.sweep(1, beats=300, gap_rate=0.3)
    stream.sweep(1)
    stream.sweep(0, beats=3)
    stream.sweep(0, beats=1)
    stream.config["enable"] = 0
    stream.idle(2)
    stream.sweep(0)
    stream.config["enable"] = 1
    stream.idle(2)
    stream.sweep(1, gap_rate=0.05)
    stream.sweep(0, beats=511)
    stream.sweep(0)
    stream.config["enable"] = 0
    stream.idle(2)
    stream.sweep(1, beats=200)
    stream.config["enable"] = 1
    stream.idle(2)
    for _ in range(40):
        stream.beat(1, 0, 1, generator.getrandbits(64))
    stream.idle(10)
    return stream, [512], window


def case_drops(generator):
    window = [generator.randint(0, 65535) for _ in range(2048)]
    stream = Stream(generator)
    stream.idle(10)
    # back to back at the zero-slack release time
    for k in range(6):
        stream.sweep(k & 1)
    # late releases absorbed by the skid buffer, then beyond it
    for k in range(6):
        stream.sweep(k & 1)
    # clears pending while sweeps are dropped
    stream.clear_pulse(1)
    stream.clear_pulse(0)
    for k in range(5):
        stream.sweep(k & 1)
    stream.idle(1500)
    stream.config["bist"] = 1
    stream.sweep(0)
    stream.config["bist"] = 0
    stream.sweep(1, gap_rate=0.02)
    stream.sweep(0)
    stream.idle(300)
    holds = [512] * 6 + [515, 519, 520, 521, 1500, 3000, 512, 700, 512, 512, 512, 512]
    return stream, holds, window


def case_read_gap(generator):
    window = generator.sample(range(1, 65536), 2048)
    stream = Stream(generator)
    stream.idle(20)
    # A read of word 200 (macro 0) waits through the first beats of a forward sweep and is made in the
    # one-cycle gap, and the next beat reads macro 0 in the following cycle. Sweeps start an even number of
    # cycles apart, so the gap position alone sets the aclk phase of the acknowledge.
    for gap in range(12, 44):
        first = len(stream.lines)
        stream.sweep(0, gap_before=gap)
        request = first + 2
        stream.lines[request].update(access=1, access_word=200,
                                     access_delay=first + gap + ACK_AFTER_GAP - request)
        stream.idle(11)
    stream.idle(50)
    return stream, [512], window


def repeated_starts(stream, cycles, gaps):
    beat = 0
    end = len(stream.lines) + cycles
    while len(stream.lines) < end:
        if len(stream.lines) in gaps:
            stream.beat(0, 0, 0, stream.generator.getrandbits(64))
        else:
            stream.beat(1, 1 if beat % 100 == 0 else 0, 0, stream.generator.getrandbits(64))
            beat += 1


def case_refusal(generator):
    window = generator.sample(range(1, 65536), 2048)
    stream = Stream(generator)
    stream.idle(20)

    # Forward start beats every 100 beats read words 0 to 99 of window macro 0 in every cycle, so an access
    # to word 200 finds no free cycle. The third request meets a one-cycle gap in the last cycle of its wait
    # and is made, the fourth meets one a cycle too late and is refused.
    first = len(stream.lines)
    requests = [dict(line=first + 150, write=0, gap=None),
                dict(line=first + 1250, write=1, gap=None),
                dict(line=first + 2350, write=0, gap=WINDOW_WAIT_LIMIT - 2),
                dict(line=first + 3450, write=1, gap=WINDOW_WAIT_LIMIT - 1)]
    gaps = {request["line"] + request["gap"] for request in requests if request["gap"] is not None}
    repeated_starts(stream, requests[-1]["line"] + 1200 - first, gaps)
    for request in requests:
        if request["gap"] is not None and request["gap"] + ISSUE_AFTER_GAP <= WINDOW_WAIT_LIMIT:
            delay, refused = request["gap"] + ACK_AFTER_GAP, 0
        else:
            delay, refused = WINDOW_WAIT_LIMIT, 1
        stream.lines[request["line"]].update(access=1, access_word=200, access_delay=delay,
                                             access_write=request["write"], access_refused=refused)

    # A whole sweep windowed with word 200 as loaded, then accesses once the input pauses.
    stream.sweep(0)
    for write in (0, 1, 0):
        stream.idle(60)
        stream.lines[-30].update(access=1, access_word=200, access_delay=ACK_FREE_PORT, access_write=write,
                                 access_refused=0)
    stream.idle(50)
    return stream, [512], window


CASES = {"window": case_window, "framing": case_framing, "drops": case_drops, "read_gap": case_read_gap,
         "refusal": case_refusal}


def main():
    output = sys.argv[1]
    for seed, (name, builder) in enumerate(CASES.items()):
        generator = random.Random(seed + 11)
        stream, holds, window = builder(generator)
        accepted, dropped, framing = write_case(os.path.join(output, name), stream, holds, window)
        print(f"{name}: {accepted} sweeps handed off, {dropped} dropped, {framing} framing errors")


if __name__ == "__main__":
    main()
