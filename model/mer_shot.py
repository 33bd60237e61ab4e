import numpy as np

from mer_channel import WINDOW_PAIRS, capture_words, report_limit, run_channel

CHANNELS_PER_PARTITION = 1
PARTITIONS = 4
MINIMUM_PERIOD = 640
MINIMUM_OFFSET = 16
SHOT_PIPELINE = 2
PREFIX_CYCLES = 256
TAIL_CYCLES = 1024
QUIET_MARGIN = 32

HEADER = 0
ECHO = 1
WAVEFORM = 2

NODE_TOP = 0
REGISTER_BANK = 0x00
REGISTER_APPLY = 0x02
REGISTER_READBACK = 0x03
REGISTER_WALK_POINTER = 0x20
REGISTER_WALK_LOW = 0x21
REGISTER_WALK_HIGH = 0x22


class SequencerConfig:
    fields = (
        ("run", 0, 1),
        ("period", 16, 16),
        ("offset", 32, 8),
        ("code0", 48, 16),
        ("code1", 64, 16),
        ("code2", 80, 16),
        ("code3", 96, 16),
        ("seed", 112, 16),
    )

    def __init__(self, **values):
        for name, _, width in self.fields:
            value = values.pop(name, 0)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} = {value} does not fit {width} bits")
            setattr(self, name, value)
        if values:
            raise ValueError(f"unknown fields {sorted(values)}")

    def bank(self):
        value = 0
        for name, low, _ in self.fields:
            value |= getattr(self, name) << low
        return value

    def bank_bytes(self):
        return self.bank().to_bytes(16, "big")

    @property
    def period_used(self):
        return max(MINIMUM_PERIOD, self.period)

    @property
    def offset_used(self):
        return max(MINIMUM_OFFSET, self.offset)

    @property
    def codes(self):
        return [self.code0, self.code1, self.code2, self.code3]

    def describe(self):
        return ", ".join(f"{name} 0x{getattr(self, name):x}" for name, _, _ in self.fields)


def lfsr_next(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | feedback) & 0xFFFF


def code_sent(code):
    return (code | 0x8000) & 0x8FFF


class Shot:
    def __init__(self, number, start, index, code, window):
        self.number = number
        self.start = start
        self.index = index
        self.code = code
        self.window = window

    def __repr__(self):
        return (f"Shot({self.number}, T={self.start}, index={self.index}, "
                f"code=0x{self.code:04x}, tw={self.window})")


def shot_value(values, number, default):
    if not values:
        return default
    return values[min(number, len(values) - 1)]


def schedule(config, count, first_start=0, periods=None, offsets=None):
    """periods and offsets hold the register values of each shot, the last one repeated"""
    state = config.seed if config.seed else 1
    shots = []
    start = first_start
    for number in range(count):
        index = state & 3
        state = lfsr_next(state)
        offset = max(MINIMUM_OFFSET, shot_value(offsets, number, config.offset))
        window = start + SHOT_PIPELINE + offset
        shots.append(Shot(number, start, index, code_sent(config.codes[index]), window))
        start += max(MINIMUM_PERIOD, shot_value(periods, number, config.period))
    return shots


def header_word(shot, lost, readback_channel):
    word = HEADER << 62
    word |= (shot.number & 0xFFFF) << 43
    word |= shot.index << 41
    word |= shot.code << 25
    word |= min(lost, 0xFFFF) << 9
    if readback_channel is not None:
        word |= 1 << 8
        word |= readback_channel << 5
    return word


def echo_word(channel, rank, echo):
    word = ECHO << 62
    word |= channel << 59
    word |= rank << 56
    word |= int(echo.no_edge) << 55
    word |= (echo.range & 0x3FFFF) << 37
    word |= echo.width << 29
    word |= echo.peak << 13
    word |= echo.position << 4
    return word


def waveform_words(channel, captured):
    words = []
    for index in range(WINDOW_PAIRS // 2):
        word = WAVEFORM << 62
        word |= channel << 59
        word |= index << 52
        word |= (captured[2 * index + 1] & 0x3FFFFFF) << 26
        word |= captured[2 * index] & 0x3FFFFFF
        words.append(word)
    return words


def word_type(word):
    return word >> 62


RING_READ = 1 << 19


def ring_write(node, register, data):
    return (node << 16) | (register << 8) | data


def ring_read(node, register):
    return RING_READ | (node << 16) | (register << 8)


def setup_writes(channel_configs, walks, readback_channel, sequencer, lookups=None):
    """with lookups, one set of widths per channel, an entry that no detection looks up is passed by a
    read of the high byte, which moves the pointer in one ring access instead of two"""
    writes = []

    # channel banks
    per_partition = len(channel_configs) // PARTITIONS
    for partition in range(PARTITIONS):
        for local in range(per_partition):
            channel = partition * per_partition + local
            for byte in channel_configs[channel].bank_bytes():
                writes.append(ring_write(partition + 1, REGISTER_BANK + local, byte))

    # channel applies, 0x02 and 0x03 with two channels a partition
    for partition in range(PARTITIONS):
        for local in range(per_partition):
            writes.append(ring_write(partition + 1, REGISTER_APPLY + local, 0))

    # walk curves
    for channel, entries in enumerate(walks):
        if not entries:
            continue
        node = channel // per_partition + 1
        base = 8 * (channel % per_partition)
        writes.append(ring_write(node, REGISTER_WALK_POINTER + base, 0))
        if lookups is not None:
            entries = entries[:max(lookups[channel]) + 1]
        for index, entry in enumerate(entries):
            if lookups is not None and index not in lookups[channel]:
                writes.append(ring_read(node, REGISTER_WALK_HIGH + base))
                continue
            entry &= 0xFFFF
            writes.append(ring_write(node, REGISTER_WALK_LOW + base, entry & 0xFF))
            writes.append(ring_write(node, REGISTER_WALK_HIGH + base, entry >> 8))

    # readback arm, sequencer
    if readback_channel is not None:
        writes.append(ring_write(NODE_TOP, REGISTER_READBACK, readback_channel))
    for byte in sequencer.bank_bytes():
        writes.append(ring_write(NODE_TOP, REGISTER_BANK, byte))
    writes.append(ring_write(NODE_TOP, REGISTER_APPLY, 0))
    return writes


class TopResult:
    pass


class RunPlan:
    """periods and offsets: sequencer registers per shot; readbacks: shot to channel, armed by the
    bench during the run; starts: channel to the adc line from which a channel enabled during the run
    runs; changes: channel to (adc line, configuration) from which its shadow holds another bank;
    alternatives: (shot, channel) to a second report limit that the shot may be sent with"""

    def __init__(self, periods=None, offsets=None, readbacks=None, starts=None, changes=None,
                 alternatives=None):
        self.periods = periods
        self.offsets = offsets
        self.readbacks = readbacks or {}
        self.starts = starts or {}
        self.changes = changes or {}
        self.alternatives = alternatives or {}


def run_top(sequencer, channel_configs, adc, walks, readback_channel, shots_checked, limits=None,
            plan=None):
    """adc[i][channel] holds (x0, x1) of cycle T(0) + i, and cycles before T(0) hold adc[0];
    limits[shot][channel] is the report limit register in the channel's shadow at the shot's start,
    by default that of its configuration; plan adds what the host changes during the run"""
    adc = np.asarray(adc, dtype=np.int64)
    channels = adc.shape[1]
    if not sequencer.run:
        raise ValueError("the sequencer must run")
    plan = plan or RunPlan()
    lines = len(adc)
    padded = np.concatenate([np.repeat(adc[:1], PREFIX_CYCLES, axis=0), adc,
                             np.repeat(adc[-1:], TAIL_CYCLES, axis=0)])
    cycles = len(padded)
    first_start = PREFIX_CYCLES
    shots = schedule(sequencer, cycles, first_start, plan.periods, plan.offsets)
    shots = [shot for shot in shots if shot.start < cycles]
    checked = shots[:shots_checked]
    last_close = checked[-1].window + WINDOW_PAIRS - 1
    if last_close + QUIET_MARGIN >= first_start + lines:
        raise ValueError("the stimulus ends before the last checked window closes")

    result = TopResult()
    result.shots = checked
    result.prefix = first_start
    result.channels = []
    starts = [shot.start for shot in shots]
    codes = [shot.code for shot in shots]
    windows = [shot.window for shot in checked]
    quiet_from = last_close + QUIET_MARGIN
    for channel in range(channels):
        walk = dict(enumerate(walks[channel])) if walks[channel] else {}
        start = first_start + plan.starts[channel] if channel in plan.starts else 0
        changes = [(first_start + line, config) for line, config in plan.changes.get(channel, [])]
        channel_result = run_channel(channel_configs[channel], padded[:, channel, :], start,
                                     starts, codes, windows, walk, changes=changes)
        events = [point // 2 for point in channel_result.detections]
        events += [last for _, last in channel_result.intervals]
        if any(event >= quiet_from for event in events):
            raise AssertionError(f"channel {channel} still counts after the last window")
        if any(event < first_start for event in events):
            raise AssertionError(f"channel {channel} counts before the first shot")
        if channel_result.last_judged < 2 * (cycles - TAIL_CYCLES // 2):
            raise AssertionError("detection horizon too short")
        result.channels.append(channel_result)

    # echoes held back by a report limit are neither sent nor counted as lost
    if limits is None:
        limits = [[config.limit for config in channel_configs] for _ in checked]
    if len(limits) != len(checked) or any(len(row) != channels for row in limits):
        raise ValueError("the report limits need one value per checked shot and channel")
    result.limits = limits
    readbacks = dict(plan.readbacks)
    if readback_channel is not None:
        readbacks[0] = readback_channel
    result.shot_words = []
    for shot in checked:
        readback = readbacks.get(shot.number)
        words = [header_word(shot, 0, readback)]
        for channel in range(channels):
            channel_result = result.channels[channel]
            if not channel_result.config.enable:
                continue
            table = channel_result.tables[shot.number]
            sent = report_limit(limits[shot.number][channel])
            other = plan.alternatives.get((shot.number, channel))
            if other is not None:
                sent = max(sent, report_limit(other))
            sent = table[:sent]
            for rank, echo in enumerate(sent):
                words.append(echo_word(channel, rank, echo))
        if readback is not None:
            captured = capture_words(result.channels[readback], padded[:, readback, :], shot.window)
            words += waveform_words(readback, captured)
        result.shot_words.append(words)

    result.counters = []
    for channel_result in result.channels:
        result.counters.append(channel_result.detection_count & 0xFFFFFF)
        result.counters.append(channel_result.rejected_count & 0xFFFFFF)
    result.lines = lines
    result.quiet_from = quiet_from - first_start
    return result


def adc_line(values):
    word = 0
    for channel, (x0, x1) in enumerate(values):
        word |= (int(x0) | (int(x1) << 12)) << (24 * channel)
    return f"{word:0{6 * len(values)}x}"
