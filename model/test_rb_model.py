# Reference model tests

import random

import pytest

import rb_model as rb


def direct(ready=None):
    model = rb.Slice(ready=ready)
    model.table = rb.pair_masks()
    return model


def send_packet(model, tag, cells, serial=0, gap=0):
    for index in range(cells):
        model.step(rb.make_row(index == 0, index == cells - 1, tag, serial + index))
        for _ in range(gap):
            model.step()


def send_open(model, tag, cells, serial=0):
    for index in range(cells):
        model.step(rb.make_row(index == 0, 0, tag, serial + index))


def well_formed(packet):
    fields = [rb.row_fields(row) for row in packet]
    serials = [row >> 16 & 0xFFFFFFFF for row in packet]
    assert fields[0][1] == 1 and fields[-1][2] == 1
    assert all(f[1] == 0 for f in fields[1:]) and all(f[2] == 0 for f in fields[:-1])
    assert len({f[3] for f in fields}) == 1
    assert serials == list(range(serials[0], serials[0] + len(packet)))


def check_drained(model):
    assert model.drain(), "slice did not drain"
    assert model.free_cells() == rb.NUM_CELLS
    assert model.free_count == rb.NUM_CELLS
    assert model.occ == [0] * rb.NUM_PORTS
    assert model.used == [0] * rb.NUM_PORTS
    for port in range(rb.NUM_PORTS):
        assert model.ports[port].packets == model.expected[port]


# Framing
def test_first_cell_aborts_open_packet():
    model = direct()
    model.table[1] = 0b11
    send_packet(model, 1, 2, serial=50)
    send_open(model, 1, 3, serial=100)
    model.step(rb.make_row(1, 0, 1, 200))
    model.step(rb.make_row(1, 1, 1, 300))
    check_drained(model)
    assert model.read_counter("drop", 0) == 2
    assert model.read_counter("drop", 1) == 2
    assert [[row >> 16 & 0xFFFFFFFF for row in p] for p in model.ports[0].packets] == [[50, 51], [300]]


def test_orphan_cells_are_discarded_without_count():
    model = direct()
    model.table[4] = 0b1
    model.step(rb.make_row(0, 0, 4, 1))
    model.step(rb.make_row(0, 1, 4, 2))
    model.step(rb.make_row(1, 1, 9, 3, valid=0))
    check_drained(model)
    assert sum(model.counters) == 0
    assert model.ports[0].packets == []


def test_mask_zero_is_discarded_without_count():
    model = direct()
    model.table[5] = 0
    send_packet(model, 5, 4)
    check_drained(model)
    assert sum(model.counters) == 0


def test_alignment_loss_aborts_and_waits_for_first():
    model = direct()
    model.table[2] = 0b100
    model.step(rb.make_row(1, 0, 2, 10))
    model.step(rb.make_row(0, 0, 2, 11))
    model.step(lost=True)
    model.step(rb.make_row(0, 0, 2, 12))
    model.step(rb.make_row(0, 1, 2, 13))
    send_packet(model, 2, 2, serial=20)
    check_drained(model)
    assert model.read_counter("drop", 2) == 1
    assert [[row >> 16 & 0xFFFFFFFF for row in p] for p in model.ports[2].packets] == [[20, 21]]


def test_missing_marker_counts_and_realigns():
    second_marker = 16 + rb.MARKER_PERIOD
    model = rb.workload_slice(seed=3, skew_words=2.0, missing=[(2, second_marker)])
    for cycle in range(24000):
        model.step()
    print("marker errors", model.counters[25::2], "slips", model.counters[24::2])
    assert model.read_counter("marker_error", 2) == 1
    assert sum(model.counters[25::2]) == 1 and sum(model.counters[24::2]) == 0
    assert model.aligner.alignments == 2
    for port in model.ports:
        for packet in port.packets:
            well_formed(packet)
    assert sum(model.counters[0:24:3]) > 0


# Admission
def test_threshold_boundary():
    model = direct(ready=lambda port, cycle: False)
    model.table[0] = 0b1
    model.reg_write(rb.REG_THRESHOLD + 0, 7)
    for serial in range(40):
        model.step(rb.make_row(1, 1, 0, serial))
    for _ in range(40):
        model.step()
    occupancy, _ = model.reg_read(rb.REG_OCCUPANCY + 0)
    free, _ = model.reg_read(rb.REG_FREE_COUNT)
    print("occupancy", occupancy, "free", free)
    assert occupancy == free >> 7
    assert model.read_counter("drop", 0) == 40 - len(model.expected[0])


def test_descriptor_limit():
    model = direct(ready=lambda port, cycle: False)
    model.table[0] = 0b1
    model.reg_write(rb.REG_THRESHOLD + 0, 0)
    for serial in range(200):
        model.step(rb.make_row(1, 1, 0, serial))
    for _ in range(40):
        model.step()
    queued = len(model.ports[0].queue)
    stored = rb.NUM_CELLS - model.free_count
    print("queued", queued, "stored", stored, "used", model.used[0])
    assert model.used[0] == queued == rb.QUEUE_DEPTH
    assert model.read_counter("drop", 0) == 200 - len(model.expected[0])


def test_free_then_arrive_is_refused():
    model = direct(ready=lambda port, cycle: port != 0)
    model.table[0] = 0b1
    model.table[1] = 0b10
    model.reg_write(rb.REG_THRESHOLD + 0, 0)
    model.reg_write(rb.REG_THRESHOLD + 1, 0)
    send_packet(model, 0, rb.NUM_CELLS)
    for _ in range(rb.ROW_TO_ADMISSION):
        model.step()
    assert model.free_cells() == 0
    window = False
    for _ in range(60):
        found = [bool(f) and f[0][1] <= model.cycle for f in model.found]
        if model.free_count > 0 and not any(found):
            window = True
            break
        model.step()
    assert window, "no cycle with a free count but no found cell"
    model.pipeline.append((model.cycle, rb.make_row(1, 1, 1, 7)))
    model.step()
    assert model.read_counter("drop", 1) == 1
    assert model.used[1] == 0
    for _ in range(6):
        model.step()
    model.pipeline.append((model.cycle, rb.make_row(1, 1, 1, 8)))
    model.step()
    assert model.read_counter("drop", 1) == 1
    assert model.used[1] == 1


def test_partial_drop():
    model = direct(ready=lambda port, cycle: port != 1)
    model.table[3] = 0b10
    model.table[4] = 0b11
    model.reg_write(rb.REG_THRESHOLD + 1, 7)
    for serial in range(20):
        model.step(rb.make_row(1, 1, 3, serial))
    for _ in range(rb.ROW_TO_ADMISSION):
        model.step()
    drops_before = model.read_counter("drop", 1)
    model.step(rb.make_row(1, 1, 4, 50))
    for _ in range(30):
        model.step()
    assert model.read_counter("partial", 1) == 1
    assert model.read_counter("drop", 1) == drops_before
    assert model.read_counter("partial", 0) == 0 and model.read_counter("drop", 0) == 0
    assert [[row >> 16 & 0xFFFFFFFF for row in p] for p in model.ports[0].packets] == [[50]]


def test_drop_mid_packet_returns_all_cells():
    model = direct()
    model.table[0] = 0b1
    model.reg_write(rb.REG_THRESHOLD + 0, 0)
    send_packet(model, 0, rb.NUM_CELLS + 6)
    check_drained(model)
    assert model.read_counter("drop", 0) == 1
    assert model.ports[0].packets == []


def test_dropped_chains_are_appended():
    model = direct()
    model.table[0] = 0b1
    model.reg_write(rb.REG_THRESHOLD + 0, 0)
    send_open(model, 0, 400, serial=0)
    send_open(model, 0, 50, serial=1000)
    model.step(rb.make_row(1, 0, 0, 2000))
    model.step(rb.make_row(1, 1, 0, 3000))
    assert model.walker is not None
    check_drained(model)
    assert model.read_counter("drop", 0) == 3


def test_random_traffic_drains_to_full_free_list():
    rng = random.Random(5)
    pattern = [[rng.random() < 0.6 for _ in range(97)] for _ in range(rb.NUM_PORTS)]
    model = direct(ready=lambda port, cycle: pattern[port][cycle % 97])
    for port in range(rb.NUM_PORTS):
        model.reg_write(rb.REG_THRESHOLD + port, rng.randrange(0, 4))
    for tag in range(rb.NUM_TAGS):
        model.reg_write(rb.REG_CLASS + tag, rng.randrange(0, 256))
    serial = 0
    for cycle in range(20000):
        if rng.random() < 0.9:
            size = rng.randint(1, 12)
            tag = rng.randrange(rb.NUM_TAGS)
            if rng.random() < 0.97:
                send_packet(model, tag, size, serial)
            else:
                send_open(model, tag, size, serial)
            serial += size
        else:
            model.step()
        if model.cycle > 20000:
            break
    partial = sum(model.counters[1:24:3])
    drops = sum(model.counters[0:24:3])
    print("cycles", model.cycle, "drops", drops, "partial", partial)
    assert drops > 0 and partial > 0
    check_drained(model)
    for port in model.ports:
        for packet in port.packets:
            well_formed(packet)


# Egress
def test_single_port_streams_one_beat_a_cycle():
    model = direct()
    model.table[6] = 0b100
    send_packet(model, 6, 40)
    check_drained(model)
    beats = model.ports[2].beats
    assert len(beats) == 40 * rb.BEATS
    gaps = [b - a for a, b in zip(beats, beats[1:])]
    assert max(gaps) == 1


def test_backpressure_keeps_every_beat_in_order():
    rng = random.Random(11)
    pattern = [[rng.random() < 0.5 for _ in range(61)] for _ in range(rb.NUM_PORTS)]
    model = direct(ready=lambda port, cycle: pattern[port][cycle % 61])
    serial = 0
    for _ in range(1500):
        size = rng.randint(1, 6)
        send_packet(model, rng.randrange(rb.NUM_TAGS), size, serial)
        serial += size
    check_drained(model)
    for port in model.ports:
        assert port.packets
        for packet in port.packets:
            well_formed(packet)


def test_sustained_rate_at_copy_factor_two():
    gbps, model = rb.sustained_egress_gbps()
    print(f"FIGURE egress_gbps {gbps:.2f}")
    assert gbps >= 798.0
    assert sum(model.counters[0:24:3]) == 0
    assert sum(model.counters[24:]) == 0
    assert model.aligner.corrupt_reads == 0


# Lanes
def test_three_words_of_skew_give_no_slip():
    for seed in range(6):
        for ppm in (100.0, -100.0):
            result = rb.simulate_lane_skew(3.99, ppm=ppm, cycles=9000, seed=seed)
            print(seed, ppm, result)
            assert result["slips"] == 0 and result["marker_errors"] == 0
            assert result["corrupt_reads"] == 0 and result["unsettled_reads"] == 0
            assert result["alignments"] == 1


def test_slip_rule_is_safe():
    corrupt = 0
    for seed in range(6):
        result = rb.simulate_lane_skew(6.0, ppm=100.0, cycles=9000, seed=seed,
                                       slip_lead=rb.SLIP_LEAD + 1, pointer_delays=[678.0] * 4)
        corrupt += result["corrupt_reads"]
        result = rb.simulate_lane_skew(6.0, ppm=100.0, cycles=9000, seed=seed,
                                       pointer_delays=[678.0] * 4)
        assert result["corrupt_reads"] == 0
    assert corrupt > 0
    coverage = rb.skew_coverage()
    print(coverage)
    assert coverage["lag_words"] == 2
    assert coverage["safe"] and coverage["largest_safe_slip_lead"] == rb.SLIP_LEAD
    assert coverage["skew_words"] >= 4
    assert not rb.skew_coverage(rb.SLIP_LEAD + 1)["safe"]


# Resets
def test_reset_lengths_fit_the_interface():
    lengths = rb.min_reset_lengths()
    print(lengths)
    for domain in lengths.values():
        assert domain["pin"] <= domain["specified"]


def test_lane_reset_in_traffic():
    model = rb.workload_slice(seed=9, skew_words=3.0, sizes=(20, 40))
    for _ in range(3000):
        model.step()
    lane = model.aligner.lanes[1]
    lane.schedule_reset(model.core_phase + model.cycle * rb.CORE_PERIOD, 16)
    seen_down = False
    for _ in range(20000):
        model.step()
        seen_down |= not model.aligner.tracking[1]
    assert seen_down
    assert model.aligner.alignments == 2
    assert sum(model.counters[24:]) == 0
    assert sum(model.counters[0:24:3]) > 0
    for port in model.ports:
        for packet in port.packets:
            well_formed(packet)


def test_core_reset_in_traffic():
    model = rb.workload_slice(seed=4, skew_words=1.0)
    for _ in range(3000):
        model.step()
    model.core_reset(64)
    model.step()
    assert model.reg_read(rb.REG_ID) == (0, True)
    assert model.reg_write(rb.REG_CLASS, 1) is True
    for _ in range(63):
        assert not any(p.out_valid for p in model.ports)
        model.step()
    assert model.reg_read(rb.REG_ID) == (rb.ID_VALUE, False)
    assert model.reg_read(rb.REG_FREE_COUNT) == (rb.NUM_CELLS, False)
    assert sum(model.counters) == 0
    model.table = rb.pair_masks()
    for _ in range(16000):
        model.step()
    assert model.aligner.aligned and sum(model.counters[24:]) == 0
    assert sum(len(p.packets) for p in model.ports) > 0


# Registers
def test_register_map():
    model = direct()
    assert model.reg_read(rb.REG_ID) == (rb.ID_VALUE, False)
    assert model.reg_write(rb.REG_ID, 5) is True
    assert model.reg_read(0x7FF) == (0, True)
    assert model.reg_read(rb.REG_THRESHOLD + 3) == (1, False)
    model.counters[rb.counter_index("drop", 5)] = 0x1234_5678_9ABC_DEF0
    low, _ = model.reg_read(rb.REG_COUNTER + 2 * rb.counter_index("drop", 5))
    model.counters[rb.counter_index("drop", 5)] = 0
    high, _ = model.reg_read(rb.REG_COUNTER + 2 * rb.counter_index("drop", 5) + 1)
    assert (high, low) == (0x1234_5678, 0x9ABC_DEF0)
