# ============================================================
# smw_model.py : reference model of the record streams
# ============================================================
"""Reference model of the records that leave the two record ports.

The model follows the specification's time base, ring addressing, segment,
record and status rules.  Cycles are those of the testbench: rising edges of
``clk`` counted from the release of ``rst_n`` at the top pins, with the band
samples encoded as ``{band[2:0], arrival_index[12:0]}``.

Left out:

* Back-pressure.  Overrun is predicted only from read times given by the
  caller; without them every segment is taken as read before the writer
  laps it.  Port timing, latency and throughput are not modelled.
* Refusals need the cycle at which each record's pending entries were
  released; without it a record is taken as released at once.
* Resets after the start, register accesses other than the configuration
  and run control given here, and a group delay changed during a run.
"""

from __future__ import annotations

from dataclasses import dataclass, field

# ------------------------------------------------------------
# Sizes
# ------------------------------------------------------------

PENDING_ENTRIES    = 24
BEATS              = 2048
SAMPLES            = 16 * BEATS
POSITIONS          = 1024
RING_WORDS         = 256
WORD_SAMPLES       = 32
DRAIN_MARGIN_WORDS = 24
CHANNELS           = 4
BANDS              = 8


def port_of(channel: int) -> int:
    return channel // 2


def bands_of(channel: int) -> tuple[int, int]:
    return 2 * channel, 2 * channel + 1


def sample_value(band: int, arrival_cycle: int, lane: int) -> int:
    return (band << 13) | ((16 * arrival_cycle + lane) & 0x1FFF)


# ------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------

@dataclass(frozen=True)
class Trigger:
    cycle: int
    channel: int
    position: int


@dataclass(frozen=True)
class Config:
    length: int = 31
    pretrig: int = 0

    @property
    def words(self) -> int:
        return self.length + 1


@dataclass(frozen=True)
class Run:
    """A run of one channel.

    ``start`` is the first cycle whose band beats are written in the run.
    ``stop`` is the first cycle in which triggers are refused again, or
    None for a run that does not stop.
    """

    start: int
    stop: int | None = None


@dataclass
class Stimulus:
    instant_offset: int = 0
    delays: tuple[int, ...] = (0,) * BANDS
    invalid_beats: set[tuple[int, int]] = field(default_factory=set)
    configs: dict[int, list[tuple[int, Config]]] = field(default_factory=dict)
    runs: dict[int, list[Run]] = field(default_factory=dict)
    triggers: list[Trigger] = field(default_factory=list)
    timestamp_loads: list[tuple[int, int]] = field(default_factory=list)
    count_at_zero: int | None = None
    releases: dict[tuple[int, int], int] = field(default_factory=dict)
    read_cycles: dict[tuple[int, int], dict[int, list[int]]] = field(default_factory=dict)
    write_latency: int = 0

    def beat(self, cycle: int) -> int:
        return (cycle + self.instant_offset) % BEATS

    def cycle_of_beat(self, beat: int, near: int) -> int:
        offset = (beat - self.instant_offset - near) % BEATS
        if offset >= BEATS // 2:
            offset -= BEATS
        return near + offset

    def config_at(self, channel: int, cycle: int) -> Config:
        chosen = Config()
        for since, config in sorted(self.configs.get(channel, []), key=lambda item: item[0]):
            if since <= cycle:
                chosen = config
        return chosen

    def run_at(self, channel: int, cycle: int) -> Run | None:
        for run in self.runs.get(channel, []):
            if run.start <= cycle and (run.stop is None or cycle < run.stop):
                return run
        return None

    def count(self, cycle: int) -> int | None:
        loads = [(at, value) for at, value in self.timestamp_loads if at + 2 <= cycle]
        if loads:
            at, value = max(loads, key=lambda item: item[0])
            return (value + cycle - (at + 2)) % (1 << 48)
        if self.count_at_zero is None:
            return None
        return (self.count_at_zero + cycle) % (1 << 48)


# ------------------------------------------------------------
# Records
# ------------------------------------------------------------

@dataclass
class Word:
    band: int
    index: int
    position: int
    data: int
    gap: bool
    overrun: bool


@dataclass
class Record:
    port: int
    channel: int
    sequence: int
    trigger: Trigger
    timestamp: int | None
    offset: int
    length: int
    pretrig: int
    dropped: bool
    trigger_beat: int
    first_word: int
    words: list[Word]

    @property
    def gap(self) -> bool:
        return any(word.gap for word in self.words)

    @property
    def overrun(self) -> bool:
        return any(word.overrun for word in self.words)

    @property
    def status(self) -> int:
        return (2 if self.overrun else 0) | (1 if self.gap else 0)

    @property
    def words_per_band(self) -> int:
        return self.length + 1

    def header(self) -> int:
        value = self.channel & 0x3
        value |= (self.sequence & 0xFF) << 8
        value |= ((self.timestamp or 0) & ((1 << 48) - 1)) << 16
        value |= (self.trigger.position & 0xF) << 64
        value |= (self.offset & 0x1F) << 68
        value |= (self.length & 0x1F) << 80
        value |= (self.pretrig & 0x7F) << 88
        value |= int(self.dropped) << 96
        value |= (self.trigger_beat & 0x7FF) << 128
        value |= (self.first_word & 0x3FF) << 144
        return value


# ------------------------------------------------------------
# Ring contents
# ------------------------------------------------------------

class Ring:
    """What a band's ring word holds for a record of one run."""

    def __init__(self, stimulus: Stimulus, band: int, run: Run, write_end: int | None):
        self.stimulus = stimulus
        self.band = band
        self.run = run
        self.write_end = write_end

    def writing(self, cycle: int) -> bool:
        return self.run.start <= cycle and (self.write_end is None or cycle < self.write_end)

    def sample_cycle(self, address: int, near: int) -> int:
        sample = (address + self.stimulus.delays[self.band]) % SAMPLES
        return self.stimulus.cycle_of_beat(sample // 16, near)

    def completion_cycle(self, position: int, near: int) -> int:
        return self.sample_cycle(WORD_SAMPLES * position + WORD_SAMPLES - 1, near)

    def word(self, position: int, near: int) -> tuple[int, bool]:
        """Data and gap bit of ring word ``position`` as written in this run."""
        completion = self.completion_cycle(position, near)
        if not self.writing(completion):
            return 0, True
        data = 0
        gap = False
        for index in range(WORD_SAMPLES):
            address = WORD_SAMPLES * position + index
            arrival = self.sample_cycle(address, near)
            sample = (address + self.stimulus.delays[self.band]) % SAMPLES
            if not self.writing(arrival) or (self.band, arrival) in self.stimulus.invalid_beats:
                gap = True
            data |= sample_value(self.band, arrival, sample % 16) << (16 * index)
        if gap:
            return 0, True
        return data, False

    def overwritten(self, position: int, read_cycle: int, near: int) -> bool:
        """True when the word a ring length later was written by the read."""
        later = (position + RING_WORDS) % POSITIONS
        completion = self.completion_cycle(later, self.completion_cycle(position, near) + RING_WORDS * 2)
        return self.writing(completion) and completion + self.stimulus.write_latency <= read_cycle


# ------------------------------------------------------------
# Model
# ------------------------------------------------------------

def segment_end(first_word: int, words: int) -> int:
    return (first_word + words) % POSITIONS


def later_end(kept: int | None, new: int) -> int:
    if kept is None or (new - kept) % POSITIONS < POSITIONS // 2:
        return new
    return kept


def drain_end(stimulus: Stimulus, run: Run, latest_end: int | None) -> int | None:
    """First cycle whose beats are no longer written after a stop."""
    if run.stop is None:
        return None
    if latest_end is None:
        return run.stop
    target = (2 * (latest_end + DRAIN_MARGIN_WORDS)) % BEATS
    cycle = stimulus.cycle_of_beat(target, run.stop)
    return max(cycle, run.stop)


def accept_triggers(stimulus: Stimulus) -> list[tuple[Trigger, int, bool, Run]]:
    """Accepted triggers with their sequence number and DROPPED flag."""
    accepted = []
    sequence = [0] * CHANNELS
    dropped = [False] * CHANNELS
    outstanding: list[list[tuple[int, int]]] = [[] for _ in range(CHANNELS)]
    for trigger in sorted(stimulus.triggers, key=lambda item: (item.cycle, item.channel)):
        channel = trigger.channel
        run = stimulus.run_at(channel, trigger.cycle)
        busy = [key for key in outstanding[channel]
                if stimulus.releases.get(key, trigger.cycle) > trigger.cycle]
        outstanding[channel] = busy
        if run is None or len(busy) >= PENDING_ENTRIES:
            dropped[channel] = True
            continue
        key = (channel, sequence[channel])
        outstanding[channel].append(key)
        accepted.append((trigger, sequence[channel], dropped[channel], run))
        dropped[channel] = False
        sequence[channel] = (sequence[channel] + 1) % 256
    return accepted


def records(stimulus: Stimulus) -> dict[int, list[Record]]:
    """Records of each port in the order they leave."""
    accepted = accept_triggers(stimulus)

    # latest end of the segments accepted in each run, for the drain
    latest: dict[tuple[int, int], int] = {}
    for trigger, _, _, run in accepted:
        config = stimulus.config_at(trigger.channel, trigger.cycle)
        instant = 16 * stimulus.beat(trigger.cycle) + trigger.position
        first = (instant // WORD_SAMPLES - config.pretrig) % POSITIONS
        key = (trigger.channel, run.start)
        latest[key] = later_end(latest.get(key), segment_end(first, config.words))

    ports: dict[int, list[Record]] = {0: [], 1: []}
    for trigger, sequence, dropped, run in accepted:
        channel = trigger.channel
        config = stimulus.config_at(channel, trigger.cycle)
        trigger_beat = stimulus.beat(trigger.cycle)
        instant = 16 * trigger_beat + trigger.position
        first = (instant // WORD_SAMPLES - config.pretrig) % POSITIONS
        write_end = drain_end(stimulus, run, latest.get((channel, run.start)))
        reads = stimulus.read_cycles.get((channel, sequence), {})

        words = []
        for band in bands_of(channel):
            ring = Ring(stimulus, band, run, write_end)
            lost = False
            for index in range(config.words):
                position = (first + index) % POSITIONS
                data, gap = ring.word(position, trigger.cycle)
                if band in reads:
                    lost = lost or ring.overwritten(position, reads[band][index], trigger.cycle)
                words.append(Word(band, index, position, data, gap, lost))

        ports[port_of(channel)].append(Record(
            port=port_of(channel),
            channel=channel,
            sequence=sequence,
            trigger=trigger,
            timestamp=stimulus.count(trigger.cycle),
            offset=instant % WORD_SAMPLES,
            length=config.length,
            pretrig=config.pretrig,
            dropped=dropped,
            trigger_beat=trigger_beat,
            first_word=first,
            words=words,
        ))
    return ports
