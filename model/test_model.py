#!/usr/bin/env python3
"""Self-checks of the reference model. Runs under pytest or as a plain script."""

import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model as model
import make_cases

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
CASE_NAMES = ("workload", "wrap_gps", "wrap_b1i", "wrap_e1", "word_ends", "ties", "tielanes", "overrun",
              "seven_peaks", "strong")


def constant_blocks(count, sample_i, sample_q):
    return [[(sample_i, sample_q)] * model.BLOCK_SAMPLES for _ in range(count)]


def single_chip_image(chip):
    words = [0] * 256
    words[chip >> 4] |= 1 << (chip & 15)
    return words


# Correlation by hand

def test_constant_samples_against_flat_code():
    # I = 1, Q = 0 and octant 0 give WI = 2 and WQ = -1 on every sample
    sums, saturated = model.run_search(0, 0, 0, [(0, 0)], [0] * 256, constant_blocks(1, 1, 0))
    assert not saturated
    assert sums[0] == [104] * 512

    sums, _ = model.run_search(0, 1, 0, [(0, 0)], [0] * 256, constant_blocks(2, 1, 0))
    assert sums[0] == [209] * 512


def test_single_negative_chip():
    # Chip 0 is -1, so samples 0 to 3 of the code are negative
    sums, _ = model.run_search(0, 0, 0, [(0, 0)], single_chip_image(0), constant_blocks(1, 1, 0))
    assert sums[0][0] == 72 + (36 >> 2) + (36 >> 3)
    assert sums[0][1] == 76 + (38 >> 2) + (38 >> 3)
    assert sums[0][3] == 84 + (42 >> 2) + (42 >> 3)
    assert sums[0][4] == 104


def test_second_block_moves_the_window():
    # Chip 11 covers samples 44 to 47. Hypothesis 1 meets one of them in block 0 and three in block 1.
    blocks = constant_blocks(2, 1, 0)
    sums, _ = model.run_search(0, 0, 1, [(0, 0)], single_chip_image(11), blocks)
    assert sums[0][0] == 104 + 85
    assert sums[0][1] == 99 + 89
    assert sums[0][48] == 104 + 104


# Carrier

def test_carrier_octants():
    samples = [(1, 0)] * model.BLOCK_SAMPLES
    wiped_i, wiped_q, phase = model.wipe(samples, 1 << 29, 0)
    assert wiped_i[:8] == list(model.COS)
    assert wiped_q[:8] == [-value for value in model.SIN]
    assert phase == (44 % 8) << 29

    wiped_i, _, phase = model.wipe(samples, (1 << 32) - (1 << 29), 0)
    assert wiped_i[:4] == [2, 2, 1, -1]
    assert phase == ((-44) % 8) << 29


def test_carrier_continues_across_blocks():
    freq = 0x12345678
    blocks = [[(3, -2)] * model.BLOCK_SAMPLES for _ in range(2)]
    _, _, phase = model.wipe(blocks[0], freq, 0)
    second_i, _, _ = model.wipe(blocks[1], freq, phase)
    whole_i, _, _ = model.wipe(blocks[0] + blocks[1], freq, 0)
    assert second_i == whole_i[model.BLOCK_SAMPLES:]


def test_rotation_formula():
    wiped_i, wiped_q, _ = model.wipe([(-8, 7)], 0, 5 << 29)
    assert (wiped_i, wiped_q) == ([-8 * -1 + 7 * -2], [7 * -1 - (-8) * -2])


# Code and wrap

def test_code_wrap_every_mode():
    expected_windows = {
        model.MODE_GPS: [-1, -1, -1, -1, 1, 1, 1, 1],
        model.MODE_B1I: [-1, -1, -1, -1, 1, 1, 1, 1],
        model.MODE_E1: [-1, -1, 1, 1, 1, 1, -1, -1],
    }
    for mode, chips in model.CODE_CHIPS.items():
        repeat = model.SAMPLES_PER_CHIP[mode]
        words = single_chip_image(chips - 1)
        words[(chips - 2) >> 4] |= 1 << ((chips - 2) & 15)
        code = model.code_samples(mode, words)
        assert len(code) == chips * repeat == model.code_length_samples(mode)
        window = model.code_window(code, len(code) - 4, 8)
        assert window == expected_windows[mode], (mode, window)


def test_pad_bits_are_never_used():
    for mode, chips in model.CODE_CHIPS.items():
        flat = model.code_samples(mode, [0] * 256)
        padded = model.code_samples(mode, make_cases.code_image([0] * chips, pad=1))
        assert flat == padded


def test_phase_register_taken_modulo_length():
    code_words = make_cases.code_image(make_cases.gps_ca_code(7))
    blocks = make_cases.synthesize(1, model.code_samples(0, code_words), 0, 0.0, 2.0, 1.0, seed=1)
    direct, _ = model.run_search(0, 0, 0, [(123456, 4000)], code_words, blocks)
    lifted, _ = model.run_search(0, 0, 0, [(123456, 4000 + 2 * 4092)], code_words, blocks)
    assert direct == lifted


def test_mode_three_is_gps():
    code_words = make_cases.code_image(make_cases.gps_ca_code(2))
    assert model.code_samples(3, code_words) == model.code_samples(0, code_words)
    assert model.effective_mode(3) == model.MODE_GPS


def test_boc_inversion():
    code = model.code_samples(model.MODE_E1, [0b10] + [0] * 255)
    assert code[0:4] == [1, 1, -1, -1]
    assert code[4:8] == [-1, -1, 1, 1]
    assert code[8:12] == [1, 1, -1, -1]


# Spreading codes

def octal_first_ten(chips):
    value = 0
    for chip in chips[:10]:
        value = value * 2 + chip
    return value


def periodic_correlation(first, second):
    length = len(first)
    values = set()
    for shift in range(length):
        values.add(sum(1 - 2 * (first[index] ^ second[(index + shift) % length]) for index in range(length)))
    return values


def test_gps_ca_first_chips():
    # First ten chips in octal, from the code phase assignments of the GPS user interface specification
    assert octal_first_ten(make_cases.gps_ca_code(1)) == 0o1440
    assert octal_first_ten(make_cases.gps_ca_code(3)) == 0o1710
    assert octal_first_ten(make_cases.gps_ca_code(7)) == 0o1131


def test_gps_ca_g2_delay():
    # PRN 7 is also G1 plus G2 delayed by 139 chips
    g1 = [1] * 10
    g2 = [1] * 10
    first = []
    second = []
    for _ in range(1023):
        first.append(g1[9])
        second.append(g2[9])
        g1 = [g1[2] ^ g1[9]] + g1[:9]
        g2 = [g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]] + g2[:9]
    delayed = [second[(index - 139) % 1023] for index in range(1023)]
    assert [a ^ b for a, b in zip(first, delayed)] == make_cases.gps_ca_code(7)


def test_gps_ca_gold_property():
    prn7 = make_cases.gps_ca_code(7)
    prn1 = make_cases.gps_ca_code(1)
    assert periodic_correlation(prn7, prn7) <= {1023, 63, -1, -65}
    assert periodic_correlation(prn1, prn7) <= {63, -1, -65}


def test_b1i_gold_property():
    # The full 2,047-chip sequences before truncation form a Gold code
    first, second = make_cases.b1i_sequences(6, 2047)
    assert first[:2047] == make_cases.b1i_sequences(6, 4094)[0][2047:]
    full_six = [a ^ b for a, b in zip(first, second)]
    first, second = make_cases.b1i_sequences(1, 2047)
    full_one = [a ^ b for a, b in zip(first, second)]
    assert periodic_correlation(full_six, full_six) <= {2047, 63, -1, -65}
    assert periodic_correlation(full_one, full_six) <= {63, -1, -65}
    assert make_cases.b1i_code(6) == full_six[:2046]


# Accumulation arithmetic

def test_sat24_limit():
    assert model.sat24(16777215) == (16777215, False)
    assert model.sat24(16777216) == (16777215, True)


def test_accumulate_saturation_flags():
    word, flag = model.accumulate((0, 0, 16777000), 300, 0, True)
    assert word == (0, 0, 16777215) and flag
    word, flag = model.accumulate((0, 0, 16777000), 215, 0, True)
    assert word == (0, 0, 16777215) and not flag


def test_coherent_range_cannot_be_left():
    # |WI| and |WQ| are at most 24, and a coherent interval is at most 256 blocks
    word = (0, 0, 0)
    for _ in range(256):
        word, flag = model.accumulate(word, 1056, -1056, False)
        assert not flag
    assert word[0] == 256 * 1056 < model.COHERENT_MAX


def test_sat24_fastest_search():
    # Constant samples I = Q = -8, FREQ 0 and a flat code give CI = -1056 and CQ = -352.
    # With 66-block intervals the 214th dump saturates, after 14,124 blocks.
    word = (0, 0, 0)
    for dump in range(214):
        for number in range(66):
            word, flag = model.accumulate(word, -1056, -352, number == 65)
            assert not flag or dump == 213
    assert flag and word[2] == model.NONCOHERENT_MAX


def test_magnitude():
    assert model.magnitude(100, 40) == 115
    assert model.magnitude(-40, 100) == 115
    assert model.magnitude(8, -8) == 11
    assert model.magnitude(7, -3) == 7
    assert model.magnitude(0, 0) == 0
    assert model.magnitude(-524288, 524287) == 524288 + 131071 + 65535


# Ranking

def test_tie_rule():
    sums = [[0] * 512 for _ in range(4)]
    sums[2][7] = 50
    sums[1][9] = 50
    sums[1][3] = 50
    sums[3][0] = 60
    sums[0][511] = 50
    sums[3][100] = 49
    peaks = model.rank(sums)
    assert peaks == [(60, 3, 0), (50, 0, 511), (50, 1, 3), (50, 1, 9), (50, 2, 7), (49, 3, 100),
                     (0, 0, 0), (0, 0, 1)]


def test_all_zero_search():
    lanes = [(0x9E3779B9 * lane & 0xFFFFFFFF, 97 * lane) for lane in range(10)]
    expected = model.expected_results(0, 0, 0, lanes, [0x5A5A] * 256, constant_blocks(1, 0, 0), 1)
    assert expected.peaks == [(0, 0, hypothesis) for hypothesis in range(8)]
    assert expected.noise == 0


# Output formats

def check_packet(words):
    """Bit 31 only in the header and every reserved field zero."""
    assert len(words) == model.REPORT_WORDS
    assert words[0] >> 31 == 1
    assert (words[0] >> 21) & 0x1FF == 0
    for word in words[1:]:
        assert word >> 31 == 0
    for index in range(1, 18, 2):
        assert words[index] >> 24 == 0
    for index in range(3, 18, 2):
        assert words[index] >> 13 == 0
    assert words[18] >> 20 == 0 and words[19] >> 20 == 0


def test_packet_layout():
    peaks = [(0xABCDEF - index, index, 511 - index) for index in range(8)]
    noise = 0xFEDCBA9876
    words = model.report_words(12, 65536, 0x1234567, True, peaks, noise)
    check_packet(words)
    assert words[0] == 0x80000000 | 0x40000000 | (12 << 17) | 0x10000
    assert words[1] == 0x234567
    assert words[2] == 0xABCDEF
    assert words[3] == (0 << 9) | 511
    assert words[17] == (7 << 9) | 504
    assert words[18] == 0xFEDCB
    assert words[19] == 0xA9876


def test_packet_check_rejects_a_bad_packet():
    words = model.report_words(10, 8, 1, False, [(5, 0, 0)] * 8, 40)
    check_packet(words)
    words[5] |= 1 << 31
    try:
        check_packet(words)
    except AssertionError:
        return
    raise AssertionError("a packet with bit 31 in word 5 passed")


def test_result_register_layout():
    peaks = [(0xABCDEF, 9, 0x1FF)] + [(0, 0, 0)] * 7
    registers = model.result_registers(model.OUTCOME_DONE, True, 0xC0FFEE, 8, peaks, 0xFEDCBA9876)
    assert len(registers) == 31
    assert registers[0] == 0x9
    assert registers[1:4] == [0xC0, 0xFFEE, 7]
    assert registers[4:7] == [0xAB, 0xCDEF, (9 << 9) | 0x1FF]
    assert registers[28:31] == [0xFE, 0xDCBA, 0x9876]

    registers = model.result_registers(model.OUTCOME_OVERRUN, True, 0xC0FFEE, 8, peaks, 1)
    assert registers == [3] + [0] * 30


def test_sample_packing():
    for sample_i in range(-8, 8):
        for sample_q in range(-8, 8):
            byte = model.pack_sample(sample_i, sample_q)
            assert model.unpack_sample(byte) == (sample_i, sample_q)
    assert model.pack_sample(-8, 7) == 0x87


# Cases

def wrap_cases():
    return [case for case in make_cases.build_cases(10) if case.name.startswith("wrap_")]


def test_wrap_cases_cross_the_end():
    window = model.HYPOTHESES + model.BLOCK_SAMPLES - 1
    for case in wrap_cases():
        length = model.code_length_samples(case.mode)
        crossing = set()
        for lane, (_, phase) in enumerate(case.lanes):
            start = phase % length
            for number in range(case.count):
                block_start = (start + model.BLOCK_SAMPLES * number) % length
                if block_start + window > length:
                    crossing.add(lane)
        assert len(crossing) >= 5, (case.name, crossing)


def test_wrap_cases_see_a_wrong_wrap():
    # A code length of whole words takes in the pad bits of the last word
    for case in wrap_cases():
        mode = model.effective_mode(case.mode)
        right = case.expected().report
        saved = model.CODE_CHIPS[mode]
        model.CODE_CHIPS[mode] = (saved + 15) & ~15
        try:
            wrong = case.expected().report
        finally:
            model.CODE_CHIPS[mode] = saved
        assert wrong != right, case.name


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def check_case(directory):
    """Recompute a case folder with the model and compare its expected files."""
    params = read_hex(os.path.join(directory, "params.hex"))
    mode, coh_m1, nc_m1, _, first, block_count, lane_count, report_count, outcome, saturated = params[:10]
    period = params[11]
    lane_words = read_hex(os.path.join(directory, "lanes.hex"))
    lanes = [(lane_words[2 * lane], lane_words[2 * lane + 1]) for lane in range(lane_count)]
    code_words = read_hex(os.path.join(directory, "code.hex"))
    samples = [model.unpack_sample(byte) for byte in read_hex(os.path.join(directory, "samples.hex"))]
    assert len(samples) == block_count * model.BLOCK_SAMPLES
    blocks = [samples[index:index + model.BLOCK_SAMPLES] for index in range(0, len(samples), model.BLOCK_SAMPLES)]
    count = model.search_blocks(coh_m1, nc_m1)
    if period:
        searched = [blocks[first + number % period] for number in range(count)]
    else:
        searched = blocks[first:first + count]
    expected = model.expected_results(mode, coh_m1, nc_m1, lanes, code_words, searched, first, outcome)
    report = read_hex(os.path.join(directory, "report.hex"))
    registers = read_hex(os.path.join(directory, "ring.hex"))
    assert len(code_words) == 256 and report_count == len(report) == 20 and len(registers) == 31
    assert saturated == int(expected.saturated), "%s: SAT" % directory
    for index, (seen, wanted) in enumerate(zip(report, expected.report)):
        assert seen == wanted, "%s: report word %d is %08x, model gives %08x" % (directory, index, seen, wanted)
    for index, (seen, wanted) in enumerate(zip(registers, expected.registers)):
        assert seen == wanted, "%s: register 0x%02x is %04x, model gives %04x" % (directory, 0x40 + index, seen, wanted)
    if outcome == model.OUTCOME_DONE:
        check_packet(report)
    sums_path = os.path.join(directory, "sums.hex")
    if os.path.exists(sums_path):
        wanted = [value for lane_sums in expected.sums for value in lane_sums]
        assert read_hex(sums_path) == wanted, "%s: sums.hex differs from the model" % directory


def test_written_case_reads_back():
    with tempfile.TemporaryDirectory() as scratch:
        case = [case for case in make_cases.build_cases(6) if case.name == "wrap_gps"][0]
        expected = case.expected()
        directory = os.path.join(scratch, case.name)
        make_cases.write_case(case, expected, directory)
        check_case(directory)

        # A case file with one wrong word must be rejected
        path = os.path.join(directory, "report.hex")
        with open(path) as handle:
            lines = handle.read().splitlines()
        lines[3] = "%08x" % (int(lines[3], 16) ^ 1)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            check_case(directory)
        except AssertionError:
            return
        raise AssertionError("a corrupted report.hex passed")


def test_committed_cases_match_model():
    present = [name for name in CASE_NAMES if os.path.isdir(os.path.join(CASES, name))]
    for name in present:
        check_case(os.path.join(CASES, name))


def main(arguments):
    if arguments:
        # Check the given case folders only
        failed = 0
        for directory in arguments:
            try:
                check_case(directory)
                print("PASS %s" % directory)
            except AssertionError as error:
                failed += 1
                print("FAIL %s: %s" % (directory, error))
        print("%d passed, %d failed" % (len(arguments) - failed, failed))
        return 1 if failed else 0

    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
