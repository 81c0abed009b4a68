#!/usr/bin/env python3
# Cycle model of the eight-lane engine

import sys
from dataclasses import dataclass, field

import lzma2
from lzma2 import ROW_BYTES

LANES = 8
REACH = 4
DECISION_CYCLES = 3
DIRECT_CYCLES = 1
RESET_CYCLES = 250
RC_START_BYTES = 5
READ_LATENCY = 10
STAGE_BYTES = 8
DRAIN_BYTES = 16
COPY_BYTES = 8
TAIL_BYTES = 128

# Assumed latencies and queue depth, not yet fixed by the RTL: dispatch port,
# write channel to the SRAM and back on bptr, drain read to the output
# register, and symbols between the decoder and the copy unit.
DISPATCH_LATENCY = 2
ROW_REPORT_LATENCY = 6
DRAIN_LATENCY = 12
COMMAND_QUEUE = 16


@dataclass
class ChunkTiming:
    index: int
    lane: int
    unpacked: int
    staged: int = 0
    dispatched: int = 0
    decoded: int = 0
    free: int = 0
    rows: list = field(default_factory=list)
    decisions: int = 0
    direct_bits: int = 0
    literal_waits: int = 0
    held_waits: int = 0
    queue_waits: int = 0


@dataclass
class Report:
    output_bytes: int
    input_bytes: int
    cycles: int
    decisions: int
    direct_bits: int
    lane_cycles: int
    start_cycles: int
    literal_waits: int
    held_waits: int
    queue_waits: int
    chunks: list

    @property
    def bytes_per_cycle(self):
        return self.output_bytes / self.cycles

    def per_byte(self, value):
        return value / self.output_bytes


def simulate(stream, lanes=LANES):
    """Time one stream through the engine; chunk k depends only on chunks before it."""
    result = lzma2.decode_stream(stream)
    if result.error:
        raise ValueError("stream has error %s" % lzma2.ERROR_NAMES[result.error])
    chunks = result.chunks
    slots = 2 * lanes
    timings = []
    lane_free = [0] * lanes
    lane_of_last_lzma = None
    stage_end = 0
    dispatch_last = -1
    drain_time = 0
    drained = []
    complete = []

    for chunk in chunks:
        k = chunk.index
        timing = ChunkTiming(k, -1, chunk.unpacked)

        # staging after the slot's reuse rule
        slot_free = 0
        if k >= slots:
            slot_free = drained[k - slots]
            for j in range(k - slots + 1, min(k, k - slots + 1 + REACH)):
                slot_free = max(slot_free, complete[j])
        start = max(stage_end, slot_free)
        stage_end = start + 1 + -(-chunk.packed // STAGE_BYTES)
        timing.staged = stage_end + ROW_REPORT_LATENCY

        # uncompressed chunk, complete as its rows are staged
        if not chunk.lzma:
            rows = -(-chunk.unpacked // ROW_BYTES)
            timing.rows = [start + 1 + -(-min(chunk.unpacked, (r + 1) * ROW_BYTES) // STAGE_BYTES)
                           + ROW_REPORT_LATENCY for r in range(rows)]
            timing.free = timing.staged

        # LZMA chunk on a lane
        else:
            ready = max(timing.staged, dispatch_last + 1)
            if not chunk.state_reset and lane_of_last_lzma is not None:
                lane = lane_of_last_lzma
                ready = max(ready, lane_free[lane])
            else:
                preferred = (k % slots) % lanes
                if lane_free[preferred] <= ready:
                    lane = preferred
                else:
                    lane = min(range(lanes), key=lambda number: (max(lane_free[number], ready), number))
                    ready = max(ready, lane_free[lane])
            dispatch_last = ready
            timing.lane = lane
            timing.dispatched = ready + DISPATCH_LATENCY
            _run_lane(chunk, timing, timings, result)
            lane_free[lane] = timing.free
            lane_of_last_lzma = lane

        # drain in order at 16 bytes a cycle
        for report in timing.rows:
            drain_time = max(drain_time + ROW_BYTES // DRAIN_BYTES, report + DRAIN_LATENCY)
        drained.append(drain_time)
        complete.append(timing.rows[-1] if timing.rows else timing.free)
        timings.append(timing)

    lzma_chunks = [t for t in timings if t.lane >= 0]
    return Report(
        output_bytes=len(result.output),
        input_bytes=len(stream),
        cycles=drain_time + 1,
        decisions=sum(c.decisions for c in chunks),
        direct_bits=sum(c.direct_bits for c in chunks),
        lane_cycles=sum(t.free - t.dispatched for t in lzma_chunks),
        start_cycles=len(lzma_chunks) * (RESET_CYCLES + RC_START_BYTES),
        literal_waits=sum(t.literal_waits for t in lzma_chunks),
        held_waits=sum(t.held_waits for t in lzma_chunks),
        queue_waits=sum(t.queue_waits for t in lzma_chunks),
        chunks=timings,
    )


def _run_lane(chunk, timing, timings, result):
    base = chunk.out_start
    written = [0] * chunk.unpacked

    def own_row_report(offset):
        row_end = min(chunk.unpacked, (offset // ROW_BYTES + 1) * ROW_BYTES) - 1
        return written[row_end] + ROW_REPORT_LATENCY

    def source_ready(low, high, position, issue):
        """Time at which bytes low..high (stream positions) reach the lane, and the part spent held."""
        earliest = 0
        own = False
        for j in range(len(timings) - 1, -1, -1):
            other = timings[j]
            start = result.chunks[j].out_start
            if start + other.unpacked <= low:
                break
            if start > high:
                continue
            last = min(high, start + other.unpacked - 1) - start
            earliest = max(earliest, other.rows[last // ROW_BYTES])
        if high >= base:
            own = True
        if own and low >= base and position - low <= TAIL_BYTES:
            local = max(written[b - base] for b in range(low, high + 1) if b < position) if low < position else 0
            return local, 0
        if own and high >= base:
            earliest = max(earliest, own_row_report(min(high, position - 1) - base))
        granted = max(issue, earliest)
        return granted + READ_LATENCY, granted - issue

    time = timing.dispatched + RESET_CYCLES + RC_START_BYTES
    read_free = 0
    write_free = 0
    taken = []
    offset = 0
    last_copy = None
    for number, (symbol, trace) in enumerate(zip(chunk.symbols, chunk.trace)):
        kind, decisions, direct_bits, _ = trace
        cycles = decisions * DECISION_CYCLES + direct_bits * DIRECT_CYCLES
        position = base + offset

        # bytes that a literal needs before its first literal decision
        needed = None
        if kind == "mlit" or chunk.lc > 0:
            if number and chunk.symbols[number - 1][0] == "copy":
                needed = last_copy
            elif number == 0 and not chunk.dict_reset:
                needed = source_ready(position - 1, position - 1, position, time)
        wait = 0
        if needed is not None:
            wait = max(0, needed[0] - (time + DECISION_CYCLES))
            held = min(wait, needed[1])
            timing.held_waits += held
            timing.literal_waits += wait - held
        end = time + cycles + wait

        # command queue
        if number >= COMMAND_QUEUE and taken[number - COMMAND_QUEUE] > end:
            timing.queue_waits += taken[number - COMMAND_QUEUE] - end
            end = taken[number - COMMAND_QUEUE]

        # copy unit
        last_copy = None
        if symbol[0] == "lit":
            begin = max(end + 1, write_free)
            taken.append(begin)
            write_free = begin + 1
            written[offset] = write_free
            offset += 1
        else:
            distance, length = symbol[1], min(symbol[2], chunk.unpacked - offset)
            low = position - distance
            issue = max(end + 1, read_free)
            data, held = source_ready(low, low + min(length, distance) - 1, position, issue)
            local = low >= base and distance <= TAIL_BYTES
            if local:
                begin = max(end + 1, write_free, data)
            else:
                begin = max(data, write_free)
                read_free = issue + held + -(-length // COPY_BYTES) + 1
            taken.append(issue)
            for i in range(length):
                written[offset + i] = begin + i // COPY_BYTES + 1
            write_free = begin + -(-length // COPY_BYTES)
            after = position + length - distance
            if local or after >= position:
                last_copy = (max(end + 1, data), 0)
            else:
                last_copy = source_ready(after - 1, after, position + length, issue)
            offset += length
        time = end

    timing.decisions = chunk.decisions
    timing.direct_bits = chunk.direct_bits
    timing.decoded = time
    rows = -(-chunk.unpacked // ROW_BYTES)
    timing.rows = []
    report = 0
    for r in range(rows):
        report = max(report, own_row_report(r * ROW_BYTES))
        timing.rows.append(report)
    timing.free = max(time, write_free, read_free) + 2


def describe(name, command, report):
    lane_bytes = report.output_bytes
    print("%s (%s)" % (name, command))
    print("  output %d bytes, input %d bytes, ratio %.3f" % (
        report.output_bytes, report.input_bytes, report.output_bytes / report.input_bytes))
    print("  decisions %.3f a byte, direct bits %.3f a byte, decode %.2f cycles a byte" % (
        report.per_byte(report.decisions), report.per_byte(report.direct_bits),
        report.per_byte(report.decisions * DECISION_CYCLES + report.direct_bits * DIRECT_CYCLES)))
    print("  lane %.2f cycles a byte: start %.2f, literal waits %.2f, held reads %.2f, queue full %.2f" % (
        report.lane_cycles / lane_bytes, report.start_cycles / lane_bytes, report.literal_waits / lane_bytes,
        report.held_waits / lane_bytes, report.queue_waits / lane_bytes))
    print("  engine %d cycles, %.3f byte a cycle" % (report.cycles, report.bytes_per_cycle))


def main():
    import encoder
    import workload

    print("cycle model: %d lanes, %d cycles a decision, %d-cycle read, start %d+%d cycles"
          % (LANES, DECISION_CYCLES, READ_LATENCY, RESET_CYCLES, RC_START_BYTES))
    data = workload.generate()
    figures = {}
    for name, lc, rule in (("workload, storage profile lc=0", 0, True), ("workload, free profile lc=3", 3, False)):
        stream = encoder.encode_stream(data, lc, 0, 2, rule).data
        report = simulate(stream)
        describe(name, "python3 model/cycle_model.py", report)
        figures[name] = report
    target = 0.6
    storage = figures["workload, storage profile lc=0"]
    if storage.bytes_per_cycle < target:
        print("cycle model: %.3f byte a cycle is short of the target of %.1f" % (storage.bytes_per_cycle, target))
        return 1
    print("cycle model: the storage profile meets the target of %.1f byte a cycle" % target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
