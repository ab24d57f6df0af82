import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import reacq_model as model  # noqa: E402


def random_memory(seed, slots=(0,)):
    memory = model.CodeMemory()
    rng = np.random.default_rng(seed)
    for slot in slots:
        memory.write_chips(slot, rng.integers(0, 2, model.CODE_LENGTH))
    return memory


def descriptor(**fields):
    values = dict(window=0, tag=1, signal=model.E1C, slot=0, coherent_epochs=1, intervals=1, wipe_index=0,
                  symbols=0, carrier_phase=0, carrier_rate=0, carrier_frequency=0, code_phase=0,
                  code_rate=1 << 21)
    values.update(fields)
    return model.Descriptor(**values)


# carrier

def test_sector_table():
    assert model.SECTOR_COS == (2, 1, -1, -2, -2, -1, 1, 2)
    assert model.SECTOR_SIN == (1, 2, 2, 1, -1, -2, -2, -1)

    # each entry follows the sign and the larger component at its sector centre
    for sector in range(8):
        angle = (sector + 0.5) * np.pi / 4
        cosine, sine = model.SECTOR_COS[sector], model.SECTOR_SIN[sector]
        assert np.sign(cosine) == np.sign(np.cos(angle)) and np.sign(sine) == np.sign(np.sin(angle))
        assert (abs(cosine) > abs(sine)) == (abs(np.cos(angle)) > abs(np.sin(angle)))


def test_wipe_off_and_phase_step():
    # sector 3 at 0x6000_0000: cos -2, sin 1
    wi, wq = model.wipe_off(np.array([3]), np.array([-1]), np.array([0x6000_0000]))
    assert (int(wi[0]), int(wq[0])) == (-7, -1)

    # the first sample uses the loaded phase, the step is F >> 16 with an arithmetic shift
    frequency = -(3 << 16) - 1
    phases, next_phase, next_frequency = model.carrier_pass(0x0000_0002, frequency, 5, count=3)
    assert list(phases) == [0x0000_0002, 0xFFFF_FFFE, 0xFFFF_FFFB]
    assert next_phase == 0xFFFF_FFF8
    assert next_frequency == frequency + 15

    phases, _, next_frequency = model.carrier_pass(0, (1 << 47) - 1, 1, count=2)
    assert next_frequency == -(1 << 47) + 1


# code NCO and replica

def test_epoch_end_from_centre_tap():
    # leading tap at chip 3 quarter 3, so the centre tap of 32 sits at quarter 16,367
    code_phase = (4 << 24) - 1
    quarters, ends, next_phase = model.code_pass(code_phase, 1 << 20, 32, count=4)
    assert list(quarters) == [15, 16, 16, 16]
    assert list(ends) == [True, False, False, False]
    assert next_phase == code_phase + 4 * (1 << 20)

    quarters, ends, _ = model.code_pass(code_phase, 1 << 20, 24, count=4)
    assert not ends.any()


def test_replica_formula_at_hand_worked_quarters():
    bits = np.zeros(model.CODE_LENGTH, dtype=np.int64)
    bits[4091] = 1
    bits[63] = 1
    table = model.replica_table(1 - 2 * bits)
    assert list(table[4 * 4091:4 * 4091 + 4]) == [-1, -1, 1, 1]
    assert list(table[0:4]) == [1, 1, -1, -1]
    assert list(table[4 * 63:4 * 64 + 4]) == [-1, -1, 1, 1, 1, 1, -1, -1]


def test_replica_shift_register_matches_formula_across_rows_and_wrap():
    memory = random_memory(7, slots=(13,))
    taps = 32
    table = model.replica_table(memory.chip_values(13))

    # 2,000 samples at 0.24 chips a sample cross rows 62 and 63, the wrap and row 0
    code_phase = (4030 << 24) + 0x5A5A5A
    code_rate = int(0.24 * (1 << 24))
    shifter = model.ReplicaShifter(memory, 13, taps)
    shifter.preload(code_phase)
    rows_seen = set()
    for _ in range(2000):
        shifter.advance_to(code_phase)
        rows_seen.add(shifter.staging_row)
        quarter = code_phase >> 22
        expected = [int(table[(quarter - tap) % model.QUARTERS]) for tap in range(taps)]
        assert shifter.replica(code_phase) == expected
        code_phase = (code_phase + code_rate) % model.CODE_MODULUS
    assert {63, 0, 1} <= rows_seen

    # one fetch at the preload (row 62) and one for each row entered up to row 6
    assert shifter.fetches == 9


def test_code_memory_row_layout():
    memory = model.CodeMemory()
    bits = np.zeros(model.CODE_LENGTH, dtype=np.int64)
    bits[[0, 65, 4031, 4032, 4091]] = 1
    memory.write_chips(9, bits)
    lines = memory.lines()
    assert lines[64 * 9 + 0] == "0000000000000001"
    assert lines[64 * 9 + 1] == "0000000000000002"
    assert lines[64 * 9 + 62] == "8000000000000000"
    assert lines[64 * 9 + 63] == "0800000000000001"
    assert list(memory.chip_bits(9)) == list(bits)


# correlation, dumps and the bank

def straightforward_pass(state, i, q, taps, table):
    phase, frequency, code_phase = state["phase"], state["frequency"], state["code_phase"]
    segments, current = [], [[0, 0] for _ in range(taps)]
    for j in range(len(i)):
        sector = phase >> 29
        cosine, sine = model.SECTOR_COS[sector], model.SECTOR_SIN[sector]
        wi = int(i[j]) * cosine + int(q[j]) * sine
        wq = int(q[j]) * cosine - int(i[j]) * sine
        u = 4 * (code_phase >> 24) + ((code_phase >> 22) & 3)
        for tap in range(taps):
            value = int(table[(u - tap) % model.QUARTERS])
            current[tap][0] += value * wi
            current[tap][1] += value * wq
        centre_before = (u - taps // 2) % model.QUARTERS
        phase = (phase + (frequency >> 16)) % (1 << 32)
        frequency = model.wrap_signed(frequency + state["rate"], 48)
        code_phase = (code_phase + state["code_rate"]) % model.CODE_MODULUS
        centre_after = ((code_phase >> 22) - taps // 2) % model.QUARTERS
        closes = centre_after < centre_before
        if closes or j == len(i) - 1:
            segments.append((current, closes))
            current = [[0, 0] for _ in range(taps)]
    state.update(phase=phase, frequency=frequency, code_phase=code_phase)
    return segments


def test_pass_discard_first_dump_and_adds_match_sample_loop():
    taps = 28
    memory = random_memory(11, slots=(4,))
    table = model.replica_table(memory.chip_values(4))
    rng = np.random.default_rng(3)
    nibbles = rng.integers(0, 16, (3, model.BLOCK_SAMPLES))

    # the centre tap wraps 300 samples into the first pass
    code_rate = 4_000_000
    centre_quarters = 4 * model.CODE_LENGTH - 300 * code_rate / (1 << 22) + 0.4
    code_phase = int((centre_quarters + taps // 2) * (1 << 22)) % model.CODE_MODULUS
    loaded = descriptor(window=6, slot=4, carrier_phase=0x1234_5678, carrier_frequency=-123_456_789_012,
                        carrier_rate=-77, code_phase=code_phase, code_rate=code_rate, coherent_epochs=25)
    engine = model.Engine(memory, taps=taps, ctrl=1, win_enable=1 << 6)
    engine.load(loaded)
    state = dict(phase=loaded.carrier_phase, frequency=loaded.carrier_frequency, rate=loaded.carrier_rate,
                 code_phase=code_phase, code_rate=code_rate)

    expected = np.zeros((taps, 2), dtype=np.int64)
    boundaries = 0
    for block in range(3):
        engine.run_block(block, nibbles[block])
        i, q = model.decode_samples(nibbles[block])
        for sums, closes in straightforward_pass(state, i, q, taps, table):
            if boundaries:
                expected += np.array(sums)
            boundaries += closes
    assert boundaries == 1
    assert np.array_equal(engine.bank[0, 6 * 32:6 * 32 + taps], expected)
    assert not engine.bank[1].any()
    assert engine.windows[6].code_phase == state["code_phase"]
    assert engine.windows[6].phase == state["phase"]


def test_bank_saturates_at_16_bits_and_flags_the_dwell():
    engine = model.Engine(random_memory(1), taps=24, ctrl=1)
    engine.load(descriptor(window=2, coherent_epochs=1, intervals=1))
    state = engine.windows[2]
    state.started = True
    sums = np.full(24, 12288, dtype=np.int64)
    engine.dump(2, 5, 1023, sums, -sums, False)
    engine.dump(2, 6, 1023, sums, -sums, False)
    assert engine.bank[0, 64, 0] == 24576 and not state.epoch_flag
    engine.dump(2, 7, 1023, sums, -sums, False)
    assert engine.bank[0, 64, 0] == 32767 and engine.bank[0, 64, 1] == -32768
    assert state.epoch_flag
    engine.dump(2, 8, 100, sums, -sums, True)
    assert engine.reports[0].saturated and not state.epoch_flag


# combiner

def test_phasor_rounding():
    assert model.bin_phasor(1, 2, 31) == (1, 0)
    assert model.bin_phasor(1, 2, 32) == (1, 1)
    assert model.bin_phasor(1, 2, 95) == (1, 1)
    assert model.bin_phasor(1, 2, 96) == (0, 1)
    assert model.bin_phasor(1, 1, 31) == (1, 0)
    assert model.bin_phasor(1, 1, 32) == (1, 0)
    assert model.bin_phasor(1, 1, 33) == (1, -1)
    assert model.bin_phasor(3, 0, 64) == (1, -1)
    assert model.bin_phasor(1, 0, 64) == (-1, -1)
    assert model.bin_phasor(2, 3, 200) == (-1, 1)
    assert model.bin_phasor(0, 3, 255) == (1, 0)


def test_rotation_and_wipe_sign():
    assert model.rotate(100, 10, (-1, -1), 0) == (-110, 90)
    assert model.rotate(100, 10, (-1, -1), 1) == (110, -90)
    assert model.rotate(-7, 3, (0, 1), 0) == (3, 7)


def test_secondary_code_bits():
    # the E1C secondary code reads 380AD90 in hexadecimal with three trailing pad bits
    code = model.SECONDARY_E1C
    assert len(code) == 25
    assert int(code + "000", 2) == 0x380AD90
    assert [i for i, bit in enumerate(code) if bit == "1"] == [2, 3, 4, 12, 14, 16, 17, 19, 20, 23]


def run_epochs(engine, window, words, epochs):
    state = engine.windows[window]
    state.started = True
    for epoch in range(epochs):
        sums = np.array(words, dtype=np.int64)
        engine.dump(window, epoch, 10, sums[:, 0], sums[:, 1], True)


def test_coherent_sum_of_25_full_scale_epochs():
    # 25 epochs of -32768 need 21 bits of magnitude, and the power fits 20 bits after a shift of 21
    engine = model.Engine(random_memory(1), taps=24, ctrl=1 | (21 << 8))
    engine.load(descriptor(window=1, coherent_epochs=25, intervals=1, signal=model.E1B, symbols=0))
    run_epochs(engine, 1, [[-32768, -32768]] * 24, 24)
    assert engine.coherent[1, 2, 0, 0] == -786_432 and engine.coherent[1, 2, 0, 1] == -786_432
    run_epochs(engine, 1, [[-32768, -32768]] * 24, 1)
    assert engine.coherent_peak == 819_200
    assert engine.power[1, 0, 5] == 640_000
    assert not engine.reports[0].saturated


def test_coherent_sum_saturates_at_22_bits():
    engine = model.Engine(random_memory(1), taps=24, ctrl=1 | (24 << 8))
    engine.load(descriptor(window=4, coherent_epochs=3, intervals=1, signal=model.E1B, symbols=0))
    state = engine.windows[4]
    run_epochs(engine, 4, [[30000, -30000]] * 24, 1)
    engine.coherent[4, :, :, 0] = (1 << 21) - 20000
    engine.coherent[4, :, :, 1] = -(1 << 21) + 40000
    run_epochs(engine, 4, [[30000, -30000]] * 24, 1)
    assert engine.coherent[4, 0, 3, 0] == (1 << 21) - 1
    assert engine.coherent[4, 0, 3, 1] == -(1 << 21) + 10000
    assert state.dwell_flag
    assert model.sat(1 << 21, 22) == (1 << 21) - 1
    assert model.sat(-(1 << 21) - 1, 22) == -(1 << 21)


def test_power_shift_and_20_bit_saturation():
    engine = model.Engine(random_memory(1), taps=24, ctrl=1 | (3 << 8))
    engine.load(descriptor(window=0, coherent_epochs=1, intervals=3))
    # bit 0 of the secondary code is 0, so the words are not inverted
    run_epochs(engine, 0, [[1000, -1000]] * 24, 1)
    assert engine.power[0, 0, 0] == 250_000
    run_epochs(engine, 0, [[1000, -1000]] * 24, 1)
    assert engine.power[0, 0, 0] == 500_000 and not engine.windows[0].dwell_flag
    run_epochs(engine, 0, [[2000, 1500]] * 24, 1)
    assert engine.power[0, 0, 0] == (1 << 20) - 1
    assert engine.reports[0].saturated

    # the first interval of the next dwell writes the power and starts with a clear flag
    run_epochs(engine, 0, [[1000, -1000]] * 24, 1)
    assert engine.power[0, 0, 0] == 250_000 and not engine.windows[0].dwell_flag

    assert model.usat(-5, 20) == 0 and model.usat(1 << 20, 20) == (1 << 20) - 1


def test_ctrl_of_each_block_combines_the_epochs_closed_in_it():
    # epoch 0 closes in block 5 and epoch 1 in block 6, where bin 3 turns epoch 1 by 144 / 512 cycles
    # (sector 2) with BIN_STEP 48 and by 288 / 512 (sector 5) with 96
    sums = np.full(24, 1000, dtype=np.int64)
    powers = []
    for later in (1 | (3 << 8) | (48 << 16), 1 | (1 << 8) | (96 << 16)):
        engine = model.Engine(random_memory(1), taps=24, ctrl=1 | (3 << 8) | (48 << 16))
        engine.load(descriptor(window=0, coherent_epochs=2, intervals=1, signal=model.E1B, symbols=0))
        engine.windows[0].started = True
        engine.dump(0, 5, 10, sums, 0 * sums, True)
        engine.take_ctrl(later)
        engine.dump(0, 6, 10, sums, 0 * sums, True)
        powers.append(int(engine.power[0, 3, 0]))
    assert powers == [(1000 ** 2 + 1000 ** 2) >> 3, (0 ** 2 + 1000 ** 2) >> 1]


# peak search and reports

def test_parabolic_offset():
    assert model.interpolate(100, 200, 150) == 21
    assert model.interpolate(150, 200, 100) == -21
    assert model.interpolate(0, 100, 199) == 127
    assert model.interpolate(199, 100, 0) == -128
    assert model.interpolate(300, 200, 150) == 0
    assert model.interpolate(100, 100, 100) == 0


def test_ranking_ties_and_edge_taps():
    taps = 24
    powers = np.zeros((4, 32), dtype=np.int64)
    powers[1, 3] = 500
    powers[0, 20] = 500
    powers[3, 0] = 900
    powers[3, 1] = 400
    powers[2, 23] = 700
    powers[2, 22] = 100
    powers[0, 24] = 5000
    peaks = model.peak_search(powers, taps)
    assert [(p.bin, p.tap, p.power) for p in peaks[:5]] == [(3, 0, 900), (2, 23, 700), (0, 20, 500),
                                                          (1, 3, 500), (3, 1, 400)]
    assert peaks[0].offset == 0 and peaks[1].offset == 0
    assert peaks[4].offset == model.interpolate(900, 400, 0)
    assert [(p.bin, p.tap) for p in peaks[5:]] == [(2, 22), (0, 0), (0, 1)]


def test_report_beats():
    peaks = [model.Peak(2, 31, -3, 0xABCDE)] + [model.Peak(0, 0, 0, 0)] * 7
    beats = model.Report(11, 0x12A, 0x183, True, peaks).beats()
    assert beats[0] == 0x8B2A_8380_0000_0000
    assert beats[1] == 0x02F8_FD00_000A_BCDE
    assert [beat >> 60 for beat in beats[1:]] == list(range(8))


def test_descriptor_beats_round_trip():
    original = descriptor(window=7, tag=0x12, signal=model.E1B, slot=9, coherent_epochs=25, intervals=255,
                          wipe_index=24, symbols=0x1ABCDEF, carrier_phase=0xDEADBEEF, carrier_rate=-2,
                          carrier_frequency=-(1 << 47), code_phase=(4091 << 24) | 0xFFFFFF,
                          code_rate=(1 << 22) - 1)
    beats = original.beats()
    assert beats[0] == 0x8712_4E7F_F1AB_CDEF
    assert beats[1] == 0x0000_FFFE_DEAD_BEEF
    assert beats[2] == 0x0000_8000_0000_0000
    assert beats[3] == 0x03FF_FFFF_FBFF_FFFF
    assert model.Descriptor.from_beats(beats) == original

    rng = np.random.default_rng(5)
    for _ in range(200):
        fields = dict(window=int(rng.integers(0, 12)), tag=int(rng.integers(0, 256)),
                      signal=int(rng.integers(0, 2)), slot=int(rng.integers(0, 16)),
                      coherent_epochs=int(rng.integers(1, 26)), intervals=int(rng.integers(1, 256)),
                      wipe_index=int(rng.integers(0, 25)), symbols=int(rng.integers(0, 1 << 25)),
                      carrier_phase=int(rng.integers(0, 1 << 32)), carrier_rate=int(rng.integers(-32768, 32768)),
                      carrier_frequency=int(rng.integers(-(1 << 47), 1 << 47)),
                      code_phase=int(rng.integers(0, model.CODE_MODULUS)), code_rate=int(rng.integers(0, 1 << 22)))
        item = descriptor(**fields)
        assert model.Descriptor.from_beats(item.beats()) == item


# loss of aiding

def aided_engine(windows, seed=21):
    # the first epoch boundary falls in block 0 and an epoch lasts 16 blocks, so a dwell ends in block 16
    memory = random_memory(seed)
    engine = model.Engine(memory, taps=24, ctrl=1, win_enable=0xFFF)
    for window in windows:
        engine.load(descriptor(window=window, tag=0, code_phase=(4085 << 24) + (window << 20),
                               code_rate=(1 << 22) - 1, carrier_frequency=window << 30))
    rng = np.random.default_rng(seed)
    blocks = rng.integers(0, 16, (24, model.BLOCK_SAMPLES))
    return engine, blocks


def unloads(engine):
    return [(event.window, event.block) for event in engine.events if event.kind == "unload"]


def test_disabled_window_is_unloaded_and_reports_nothing():
    engine, blocks = aided_engine([0, 1])
    reference, _ = aided_engine([0, 1])
    for number, nibbles in enumerate(blocks):
        engine.win_enable = 0xFFE if number == 5 else 0xFFF
        engine.run_block(number, nibbles)
        reference.run_block(number, nibbles)

    assert unloads(engine) == [(0, 5)]
    assert engine.aid_interrupt and not reference.aid_interrupt
    assert engine.windows[0] is None and engine.windows[1] is not None
    assert {report.window for report in reference.reports} == {0, 1}
    assert [report.window for report in engine.reports] == [1]
    assert not any(event.window == 0 and event.block > 5 for event in engine.events if event.kind != "unload")

    # clearing ENABLE for a block unloads every loaded window
    engine.enable = 0
    engine.run_block(24, blocks[0])
    assert unloads(engine)[1:] == [(1, 24)] and engine.run_set() == []


def test_lost_block_unloads_the_windows_that_missed_it():
    engine, blocks = aided_engine([2, 4, 9])

    # block 3 is abandoned after the pass of window 2, so windows 4 and 9 miss it
    for number in range(4):
        engine.run_block(number, blocks[number], stop_after=1 if number == 3 else None)
    assert unloads(engine) == [(4, 3), (9, 3)]
    assert engine.run_set() == [2]

    # block 4 completes but is never started, so window 2 misses it as well
    engine.unload_all(4)
    assert unloads(engine)[2:] == [(2, 4)]
    engine.run_block(5, blocks[5])
    assert engine.run_set() == [] and len(unloads(engine)) == 3

    # a sample reset unloads every window
    engine, blocks = aided_engine([0, 11])
    engine.run_block(0, blocks[0])
    engine.unload_all(1)
    assert unloads(engine) == [(0, 1), (11, 1)] and engine.run_set() == []


def test_window_aided_again_reports_as_a_fresh_one():
    engine, blocks = aided_engine([3])
    for number in range(4):
        engine.win_enable = 0 if number == 2 else 0xFFF
        engine.run_block(number, blocks[number])
    assert unloads(engine) == [(3, 2)]

    # a descriptor tagged for block 6 loads the window again, and it runs as one aided there first
    again = descriptor(window=3, tag=6, code_phase=(4090 << 24) + 12345, code_rate=(1 << 22) - 7,
                       carrier_frequency=-(1 << 33), coherent_epochs=1, intervals=1)
    fresh, _ = aided_engine([])
    for number in range(4, 24):
        if number == 6:
            engine.load(again)
            fresh.load(again)
        engine.run_block(number, blocks[number])
        fresh.run_block(number, blocks[number])
    assert engine.windows[3] is not None and len(unloads(engine)) == 1
    assert engine.reports and engine.reports == fresh.reports
    assert engine.reports[0].dwell == 0 and engine.reports[0].block > 6


def test_sample_coding():
    i, q = model.decode_samples([0x0, 0x5, 0xA, 0xF, 0x6])
    assert list(i) == [1, 3, -1, -3, 3]
    assert list(q) == [1, 3, -1, -3, -1]
    assert list(model.encode_samples([1], [0], [0], [1])) == [0x9]


# coherent width over a whole case

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def test_strong25_coherent_sums_pass_20_bits_without_saturating():
    import gen_cases

    case = gen_cases.strong25(gen_cases.committed_taps(CASES))
    memory = gen_cases.code_memory(case)
    nibbles = gen_cases.synthesize(case, memory)
    engine = gen_cases.simulate(case, memory, nibbles, [send.applies for send in case.sends])

    # beyond the signed 20-bit range and short of either 22-bit limit
    assert 524_287 < engine.coherent_peak < (1 << 21) - 1
    assert engine.reports and not any(report.saturated for report in engine.reports)

    # the committed expectation that the bench holds the RTL to is this run, saturated bit clear
    beats = read_hex(os.path.join(CASES, "strong25", "expect.hex"))
    assert beats == model.expected_beats(engine.reports)
    assert not any((header >> 39) & 1 for header in beats[::9])


def test_edgesat_saturates_the_last_record_alone():
    import gen_cases

    taps = gen_cases.committed_taps(CASES)
    case = gen_cases.edgesat(taps)
    memory = gen_cases.code_memory(case)
    nibbles = gen_cases.synthesize(case, memory)
    engine = gen_cases.simulate(case, memory, nibbles, [send.applies for send in case.sends])

    # the last record that the combiner writes in an epoch is the only sum that saturates
    powers = engine.power[2][:, :taps]
    assert [(int(b), int(t)) for b, t in zip(*np.nonzero(powers == (1 << 20) - 1))] == [(3, taps - 1)]
    assert engine.bank_peak < 32767 and engine.coherent_peak < (1 << 21) - 1

    beats = read_hex(os.path.join(CASES, "edgesat", "expect.hex"))
    assert beats == model.expected_beats(engine.reports)
    assert all((header >> 39) & 1 for header in beats[::9])


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
