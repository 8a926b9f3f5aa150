import argparse
import sys

# pipeline depths in cycles
READ_DEPTH = 3          # grid or reorder-buffer read address to engine input
LANE_DEPTH = 48         # engine and clipper, beyond the engine's frame delay
BUDGET_TAIL = 32        # last distortion sample out of the lane to budget_done
OUTPUT_DEPTH = 8        # output merge and FIFO to out_tdata

SLOT_GAP = 16
FRAME = 512
SLOT = SLOT_GAP + FRAME
ANTENNAS = 16
BEATS_PER_ANTENNA = 144
LAST_IN_BAND = 511      # bin of tone 143, the last in-band bin out of a forward frame


def lane_entries(count):
    """Entries of one lane in an iteration, one a slot: ('I', a), ('F', a), 'idle', 'drain'."""
    entries = [("I", 0), ("I", 1)]
    for j in range(2, count):
        entries += [("F", j - 2), ("I", j)]
    entries += [("F", count - 2), "idle", ("F", count - 1), "drain"]
    return entries


def iteration_table(lanes):
    """Per lane, a list indexed by slot; None where the lane has not started."""
    count = ANTENNAS // lanes
    table = []
    for lane in range(lanes):
        table.append([None] * lane + lane_entries(count))
    length = max(len(row) for row in table)
    return [row + [None] * (length - len(row)) for row in table]


def global_antenna(lane, local, lanes):
    return lanes * local + lane


def check_table(table, lanes):
    """The two rules the slot table must keep."""
    slots = len(table[0])
    mac_slots = []
    for lane, row in enumerate(table):
        inverse_slot = {}
        for slot, entry in enumerate(row):
            if isinstance(entry, tuple) and entry[0] == "I":
                inverse_slot[entry[1]] = slot
            if isinstance(entry, tuple) and entry[0] == "F":
                if slot - inverse_slot[entry[1]] < 2:
                    raise AssertionError(f"lane {lane} reads a{entry[1]} residual too early")
                mac_slots.append((slot + 1, global_antenna(lane, entry[1], lanes)))
    used = [slot for slot, _ in mac_slots]
    if len(set(used)) != len(used):
        raise AssertionError("two lanes feed the MAC lanes in one slot")
    order = [antenna for _, antenna in sorted(mac_slots)]
    if order != list(range(ANTENNAS)):
        raise AssertionError(f"MAC lanes see antennas out of order: {order}")
    if max(used) >= slots:
        raise AssertionError("a distortion leaves after the iteration's last slot")


def symbol_timeline(lanes):
    """Cycle of every event of one symbol, first grid beat at cycle 0, no holds."""
    table = iteration_table(lanes)
    check_table(table, lanes)
    slots = len(table[0])
    events = {"lanes": lanes, "iteration slots": slots}

    # grid input at one beat a cycle; antenna a is complete after its last beat
    loaded = [BEATS_PER_ANTENNA * (a + 1) for a in range(ANTENNAS)]
    events["antenna 0 loaded"] = loaded[0]

    start = loaded[0]
    waits = 0
    for iteration in (1, 2):
        slot_start = []
        for slot in range(slots):
            nominal = start if slot == 0 else slot_start[-1] + SLOT
            ready = nominal
            if iteration == 1:
                for lane, row in enumerate(table):
                    entry = row[slot]
                    if isinstance(entry, tuple) and entry[0] == "I":
                        ready = max(ready, loaded[global_antenna(lane, entry[1], lanes)])
            waits += ready - nominal
            slot_start.append(ready)
        last_forward = max(slot for row in table for slot, entry in enumerate(row)
                           if isinstance(entry, tuple) and entry[0] == "F")
        last_distortion = (slot_start[last_forward] + SLOT + SLOT_GAP + LAST_IN_BAND
                           + READ_DEPTH + LANE_DEPTH)
        done = last_distortion + BUDGET_TAIL
        events[f"iteration {iteration} start"] = start
        events[f"iteration {iteration} last distortion"] = last_distortion
        events[f"iteration {iteration} budget done"] = done
        start = done + 1

    final_slots = ANTENNAS // lanes + 1
    events["final pass start"] = start
    last_read_slot = start + (final_slots - 2) * SLOT
    events["final pass last grid read"] = last_read_slot + SLOT_GAP + FRAME - 1
    last_sample = start + (final_slots - 1) * SLOT + SLOT_GAP + FRAME - 1 + READ_DEPTH + LANE_DEPTH
    events["final pass last sample"] = last_sample
    events["last output beat"] = last_sample + OUTPUT_DEPTH
    events["symbol cycles"] = last_sample + OUTPUT_DEPTH + 1
    events["input waits"] = waits

    # back to back, the next symbol's first beat follows the last grid read
    next_first_beat = events["final pass last grid read"] + 1
    drained = last_sample
    next_start = max(next_first_beat + loaded[0], drained + 1)
    events["symbol period"] = next_start - events["iteration 1 start"]
    return events


def breakdown(events):
    lanes = events["lanes"]
    slots = events["iteration slots"]
    final_slots = ANTENNAS // lanes + 1
    iteration = events["iteration 2 start"] - events["iteration 1 start"]
    rows = [
        ("antenna 0 load", events["antenna 0 loaded"]),
        (f"iteration 1 ({slots} slots, lane depth, budget tail)", iteration),
        (f"iteration 2 ({slots} slots, lane depth, budget tail)",
         events["final pass start"] - events["iteration 2 start"]),
        (f"final pass ({final_slots} slots, lane depth, output)",
         events["symbol cycles"] - events["final pass start"]),
    ]
    return rows


def report(lanes):
    events = symbol_timeline(lanes)
    lines = [f"LANES = {lanes}"]
    lines.append(f"  depths: read {READ_DEPTH}, lane {LANE_DEPTH}, budget tail {BUDGET_TAIL}, "
                 f"output {OUTPUT_DEPTH}; slot {SLOT} cycles")
    for name, cycles in breakdown(events):
        lines.append(f"  {name:<52} {cycles:>6}")
    lines.append(f"  {'symbol, first grid beat to last output beat':<52} {events['symbol cycles']:>6}")
    lines.append(f"  {'stall cycles (input waits, holds)':<52} {events['input waits']:>6}")
    lines.append(f"  {'symbol period, back to back':<52} {events['symbol period']:>6}")
    return events, "\n".join(lines)


def main(argv):
    parser = argparse.ArgumentParser(description="cycle count of one symbol with no holds")
    parser.add_argument("--lanes", type=int, choices=(1, 2), action="append")
    parser.add_argument("--events", action="store_true", help="print every event cycle")
    args = parser.parse_args(argv)
    for lanes in args.lanes or (2, 1):
        events, text = report(lanes)
        print(text)
        if args.events:
            for name, value in events.items():
                print(f"    {name}: {value}")


if __name__ == "__main__":
    main(sys.argv[1:])
