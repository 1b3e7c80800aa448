"""Bit-exact reference model of acq, as seen at the peak link and the result registers."""

from operator import mul

BLOCK_SAMPLES = 44
HYPOTHESES = 512
PEAKS = 8
REPORT_WORDS = 20
RESULT_REGISTERS = 31

MODE_GPS = 0
MODE_B1I = 1
MODE_E1 = 2
CODE_CHIPS = {MODE_GPS: 1023, MODE_B1I: 2046, MODE_E1: 4092}
SAMPLES_PER_CHIP = {MODE_GPS: 4, MODE_B1I: 2, MODE_E1: 4}
CODE_WORDS = {MODE_GPS: 64, MODE_B1I: 128, MODE_E1: 256}

COHERENT_MAX = (1 << 19) - 1
COHERENT_MIN = -(1 << 19)
NONCOHERENT_MAX = (1 << 24) - 1

OUTCOME_NONE = 0
OUTCOME_DONE = 1
OUTCOME_ABORTED = 2
OUTCOME_OVERRUN = 3
OUTCOME_SMP_RESET = 4
OUTCOME_TORN = 5
OUTCOME_CORE_RESET = 6

COS = (2, 1, -1, -2, -2, -1, 1, 2)
SIN = (1, 2, 2, 1, -1, -2, -2, -1)


# Configuration

def effective_mode(mode):
    mode &= 3
    return MODE_GPS if mode == 3 else mode


def code_length_samples(mode):
    mode = effective_mode(mode)
    return CODE_CHIPS[mode] * SAMPLES_PER_CHIP[mode]


def search_blocks(coh_m1, nc_m1):
    return ((coh_m1 & 0xFF) + 1) * ((nc_m1 & 0xFF) + 1)


# Code

def code_samples(mode, code_words):
    """Code value (+1 or -1) of every sample position 0 .. L-1."""
    mode = effective_mode(mode)
    chips = CODE_CHIPS[mode]
    repeat = SAMPLES_PER_CHIP[mode]
    values = []
    for chip in range(chips):
        bit = (code_words[chip >> 4] >> (chip & 15)) & 1
        value = -1 if bit else 1
        for sub in range(repeat):
            if mode == MODE_E1 and sub >= 2:
                values.append(-value)
            else:
                values.append(value)
    return values


def code_window(code, start, length):
    size = len(code)
    return [code[(start + offset) % size] for offset in range(length)]


# Carrier wipe-off

def wipe(samples, freq, phase):
    """Rotate one block. Returns the wiped I and Q and the phase after the block."""
    wiped_i = []
    wiped_q = []
    for sample_i, sample_q in samples:
        octant = phase >> 29
        cos = COS[octant]
        sin = SIN[octant]
        wiped_i.append(sample_i * cos + sample_q * sin)
        wiped_q.append(sample_q * cos - sample_i * sin)
        phase = (phase + freq) & 0xFFFFFFFF
    return wiped_i, wiped_q, phase


# Arithmetic of the accumulation loop

def sat24(value):
    if value > NONCOHERENT_MAX:
        return NONCOHERENT_MAX, True
    return value, False


def magnitude(coherent_i, coherent_q):
    large = max(abs(coherent_i), abs(coherent_q))
    small = min(abs(coherent_i), abs(coherent_q))
    return large + (small >> 2) + (small >> 3)


def accumulate(word, corr_i, corr_q, dump):
    """One update of one bank word (I, Q, N). Returns the new word and a saturation flag."""
    coherent_i, coherent_q, noncoherent = word
    coherent_i += corr_i
    coherent_q += corr_q
    # 256 blocks of at most 1,056 stay inside 20 bits, so the coherent sums need no limit
    assert COHERENT_MIN <= coherent_i <= COHERENT_MAX
    assert COHERENT_MIN <= coherent_q <= COHERENT_MAX
    saturated = False
    if dump:
        noncoherent, sat_n = sat24(noncoherent + magnitude(coherent_i, coherent_q))
        saturated = saturated or sat_n
        coherent_i = 0
        coherent_q = 0
    return (coherent_i, coherent_q, noncoherent), saturated


# Search

def run_search(mode, coh_m1, nc_m1, lanes, code_words, blocks):
    """Integrate one search.

    lanes is a list of (FREQ, PHASE) register values, one per lane.
    code_words is the code RAM image (list of 16-bit words).
    blocks holds the search's sample blocks, each a list of 44 (I, Q) pairs.
    Returns the final noncoherent sums (one list of 512 per lane) and SAT.
    """
    count = search_blocks(coh_m1, nc_m1)
    if len(blocks) < count:
        raise ValueError("search needs %d blocks, got %d" % (count, len(blocks)))
    interval = (coh_m1 & 0xFF) + 1
    code = code_samples(mode, code_words)
    length = len(code)
    window_length = HYPOTHESES + BLOCK_SAMPLES - 1
    saturated = False
    sums = []

    for freq, phase_register in lanes:
        freq &= 0xFFFFFFFF
        start_phase = (phase_register & 0x3FFF) % length
        carrier = 0
        words = [(0, 0, 0)] * HYPOTHESES

        for number in range(count):
            dump = (number + 1) % interval == 0
            wiped_i, wiped_q, carrier = wipe(blocks[number], freq, carrier)
            window = code_window(code, start_phase + BLOCK_SAMPLES * number, window_length)
            for hypothesis in range(HYPOTHESES):
                segment = window[hypothesis:hypothesis + BLOCK_SAMPLES]
                corr_i = sum(map(mul, wiped_i, segment))
                corr_q = sum(map(mul, wiped_q, segment))
                words[hypothesis], flag = accumulate(words[hypothesis], corr_i, corr_q, dump)
                saturated = saturated or flag

        sums.append([word[2] for word in words])

    return sums, saturated


# Ranking

def rank(sums):
    """Eight strongest (value, lane, hypothesis), equal values by lower lane, then lower hypothesis."""
    entries = []
    for lane, lane_sums in enumerate(sums):
        for hypothesis, value in enumerate(lane_sums):
            entries.append((-value, lane, hypothesis))
    entries.sort()
    return [(-negated, lane, hypothesis) for negated, lane, hypothesis in entries[:PEAKS]]


def noise_sum(sums):
    return sum(sum(lane_sums) for lane_sums in sums)


# Output formats

def report_words(lane_count, blocks, first_block, saturated, peaks, noise):
    words = [
        (1 << 31) | (int(saturated) << 30) | ((lane_count & 0xF) << 17) | (blocks & 0x1FFFF),
        first_block & 0xFFFFFF,
    ]
    for value, lane, hypothesis in peaks:
        words.append(value & 0xFFFFFF)
        words.append(((lane & 0xF) << 9) | (hypothesis & 0x1FF))
    words.append((noise >> 20) & 0xFFFFF)
    words.append(noise & 0xFFFFF)
    return words


def result_registers(outcome, saturated, first_block, blocks, peaks, noise):
    """Registers 0x40 .. 0x5E after a search ends with outcome."""
    if outcome != OUTCOME_DONE:
        return [outcome & 7] + [0] * (RESULT_REGISTERS - 1)
    registers = [
        (outcome & 7) | (int(saturated) << 3),
        (first_block >> 16) & 0xFF,
        first_block & 0xFFFF,
        (blocks - 1) & 0xFFFF,
    ]
    for value, lane, hypothesis in peaks:
        registers.append((value >> 16) & 0xFF)
        registers.append(value & 0xFFFF)
        registers.append(((lane & 0xF) << 9) | (hypothesis & 0x1FF))
    registers.append((noise >> 32) & 0xFF)
    registers.append((noise >> 16) & 0xFFFF)
    registers.append(noise & 0xFFFF)
    return registers


class Expected:
    def __init__(self, outcome, saturated, peaks, noise, report, registers, sums):
        self.outcome = outcome
        self.saturated = saturated
        self.peaks = peaks
        self.noise = noise
        self.report = report
        self.registers = registers
        self.sums = sums


def expected_results(mode, coh_m1, nc_m1, lanes, code_words, blocks, first_block,
                     outcome=OUTCOME_DONE):
    """Report and result registers of a search over blocks, whose first block number is first_block.

    For any outcome other than DONE no report is sent, so the report is all zero,
    and the result registers hold only OUTCOME.
    """
    count = search_blocks(coh_m1, nc_m1)
    first_block &= 0xFFFFFF
    if outcome != OUTCOME_DONE:
        registers = result_registers(outcome, False, 0, 0, [], 0)
        return Expected(outcome, False, [], 0, [0] * REPORT_WORDS, registers, None)
    sums, saturated = run_search(mode, coh_m1, nc_m1, lanes, code_words, blocks)
    peaks = rank(sums)
    noise = noise_sum(sums)
    report = report_words(len(lanes), count, first_block, saturated, peaks, noise)
    registers = result_registers(outcome, saturated, first_block, count, peaks, noise)
    return Expected(outcome, saturated, peaks, noise, report, registers, sums)


# Sample packing

def pack_sample(sample_i, sample_q):
    return ((sample_i & 0xF) << 4) | (sample_q & 0xF)


def unpack_sample(byte):
    sample_i = (byte >> 4) & 0xF
    sample_q = byte & 0xF
    return (sample_i - 16 if sample_i & 8 else sample_i,
            sample_q - 16 if sample_q & 8 else sample_q)
