# ============================================================
# test_model.py : hand-computed cases for the reference model
# ============================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import smw_model as m  # noqa: E402


def stimulus(**changes):
    base = m.Stimulus(runs={c: [m.Run(0)] for c in range(4)})
    for name, value in changes.items():
        setattr(base, name, value)
    return base


def sample(word, index):
    return (word.data >> (16 * index)) & 0xFFFF


def band_words(record, band):
    return [word for word in record.words if word.band == band]


# ------------------------------------------------------------
# Time base and addressing
# ------------------------------------------------------------

def test_first_word_offset_and_samples():
    # T = 16*100 + 5 = 1605, W0 = 1605 // 32 - 1 = 49, O = 5
    s = stimulus(configs={0: [(0, m.Config(length=1, pretrig=1))]},
                 triggers=[m.Trigger(100, 0, 5)])
    record = m.records(s)[0][0]
    assert (record.first_word, record.offset, record.trigger_beat) == (49, 5, 100)
    low = band_words(record, 0)
    high = band_words(record, 1)
    assert [word.position for word in low] == [49, 50]
    # ring address 1568 arrives in cycle 98, lane 0
    assert sample(low[0], 0) == 1568
    # ring address 1631 arrives in cycle 101, lane 15, band 1
    assert sample(high[1], 31) == (1 << 13) | 1631
    assert record.status == 0


def test_group_delay_shifts_arrival():
    # band 1 delayed by 37 samples: address 1568 holds arrival sample 1605
    s = stimulus(delays=(0, 37, 0, 0, 0, 0, 0, 0),
                 configs={0: [(0, m.Config(length=0, pretrig=1))]},
                 triggers=[m.Trigger(100, 0, 5)])
    record = m.records(s)[0][0]
    assert sample(band_words(record, 0)[0], 0) == 1568
    assert sample(band_words(record, 1)[0], 0) == (1 << 13) | 1605


def test_instant_offset():
    # B(t) = t + 5: trigger in cycle 100 has beat 105, T = 1683, W0 = 52
    s = stimulus(instant_offset=5, configs={0: [(0, m.Config(length=0, pretrig=0))]},
                 triggers=[m.Trigger(100, 0, 3)])
    record = m.records(s)[0][0]
    assert (record.trigger_beat, record.first_word, record.offset) == (105, 52, 19)
    # ring address 1664 is beat 104, which is at the pins in cycle 99
    assert sample(record.words[0], 0) == 16 * 99


def test_header_layout():
    s = stimulus(configs={1: [(0, m.Config(length=3, pretrig=2))]},
                 triggers=[m.Trigger(100, 1, 5)], timestamp_loads=[(10, 1000)])
    record = m.records(s)[0][0]
    header = record.header()
    assert header & 0x3 == 1
    assert (header >> 16) & ((1 << 48) - 1) == 1088
    assert (header >> 64) & 0xF == 5
    assert (header >> 68) & 0x1F == 5
    assert (header >> 80) & 0x1F == 3
    assert (header >> 88) & 0x7F == 2
    assert (header >> 128) & 0x7FF == 100
    assert (header >> 144) & 0x3FF == 48


# ------------------------------------------------------------
# Order and sequence
# ------------------------------------------------------------

def test_port_order_by_trigger_then_channel():
    s = stimulus(triggers=[m.Trigger(200, 0, 0), m.Trigger(200, 1, 0), m.Trigger(150, 1, 0),
                           m.Trigger(200, 3, 0), m.Trigger(200, 2, 0)])
    ports = m.records(s)
    assert [(r.channel, r.trigger.cycle, r.sequence) for r in ports[0]] == [(1, 150, 0), (0, 200, 0), (1, 200, 1)]
    assert [r.channel for r in ports[1]] == [2, 3]


def test_record_has_low_band_then_high_band():
    s = stimulus(configs={2: [(0, m.Config(length=2, pretrig=0))]}, triggers=[m.Trigger(100, 2, 0)])
    record = m.records(s)[1][0]
    assert [(w.band, w.index) for w in record.words] == [(4, 0), (4, 1), (4, 2), (5, 0), (5, 1), (5, 2)]


# ------------------------------------------------------------
# Second review cases
# ------------------------------------------------------------

def test_case1_one_instant_in_every_band():
    # both bands of two channels, delays 0, 16, 100, 511: word W0 of each
    # band holds the arrival sample address + delay, from one instant count
    delays = (0, 16, 100, 511, 0, 0, 0, 0)
    s = stimulus(delays=delays, triggers=[m.Trigger(300, 0, 0), m.Trigger(300, 1, 0)])
    for record in m.records(s)[0]:
        for band in m.bands_of(record.channel):
            word = band_words(record, band)[0]
            arrival = 32 * record.first_word + delays[band]
            assert sample(word, 0) & 0x1FFF == arrival & 0x1FFF


def test_case2_stop_soon_after_trigger():
    # stopped one cycle after the trigger; words 50..53 arrive up to
    # cycle 107, and the drain writes until beat 2 * (54 + 24) = 156
    s = stimulus(runs={0: [m.Run(0, 101)]}, configs={0: [(0, m.Config(length=3, pretrig=0))]},
                 triggers=[m.Trigger(100, 0, 0)])
    record = m.records(s)[0][0]
    assert record.status == 0
    assert m.drain_end(s, s.runs[0][0], 54) == 156


def test_drain_waits_for_latest_end():
    # A: LENGTH 31 from word 50, ends at 82; B one cycle later with LENGTH 0,
    # PRETRIG 1 ends at 51.  The drain keeps the later end, so A is whole.
    s = stimulus(runs={0: [m.Run(0, 103)]},
                 configs={0: [(0, m.Config(length=31, pretrig=0)), (101, m.Config(length=0, pretrig=1))]},
                 triggers=[m.Trigger(100, 0, 0), m.Trigger(102, 0, 0)])
    first, second = m.records(s)[0]
    assert (first.first_word, second.first_word) == (50, 50)
    assert m.later_end(82, 51) == 82
    assert m.drain_end(s, s.runs[0][0], 82) == 2 * (82 + 24)
    assert first.status == 0 and all(not w.gap for w in first.words)


def test_case3_invalid_beat_before_trigger():
    # beat of band 0 in cycle 98 is invalid: word 49 (beats 98, 99) is a gap
    s = stimulus(invalid_beats={(0, 98)}, configs={0: [(0, m.Config(length=1, pretrig=1))]},
                 triggers=[m.Trigger(100, 0, 0)])
    record = m.records(s)[0][0]
    low = band_words(record, 0)
    assert (low[0].gap, low[0].data) == (True, 0)
    assert not low[1].gap
    assert not any(w.gap for w in band_words(record, 1))
    assert record.status == 1


def test_case4_refused_when_entries_are_full():
    triggers = [m.Trigger(100 + k, 0, 0) for k in range(m.PENDING_ENTRIES + 1)]
    triggers.append(m.Trigger(300, 0, 0))
    releases = {(0, k): 10_000 for k in range(m.PENDING_ENTRIES)}
    releases[(0, 0)] = 250
    s = stimulus(triggers=triggers, releases=releases)
    port = m.records(s)[0]
    assert len(port) == m.PENDING_ENTRIES + 1
    assert [r.trigger.cycle for r in port[-2:]] == [100 + m.PENDING_ENTRIES - 1, 300]
    assert port[-1].dropped and port[-1].sequence == m.PENDING_ENTRIES
    assert not any(r.dropped for r in port[:-1])


def test_case5_history_of_previous_run_is_gap():
    # word 145 arrives by cycle 291, written in the first run (stopped at
    # 295) but not in the second run, which starts at 300
    s = stimulus(runs={0: [m.Run(0, 295), m.Run(300)]},
                 configs={0: [(0, m.Config(length=1, pretrig=10))]},
                 triggers=[m.Trigger(310, 0, 0)])
    record = m.records(s)[0][0]
    assert record.first_word == 145
    assert [w.gap for w in band_words(record, 0)] == [True, True]
    assert record.status == 1


def test_trigger_outside_run_is_refused_and_flagged():
    s = stimulus(runs={0: [m.Run(200)]}, triggers=[m.Trigger(150, 0, 0), m.Trigger(250, 0, 0)])
    port = m.records(s)[0]
    assert [(r.trigger.cycle, r.sequence, r.dropped) for r in port] == [(250, 0, True)]


def test_word_straddling_run_start_is_gap():
    # word 49 takes beats 98 and 99; the run starts in cycle 99
    s = stimulus(runs={0: [m.Run(99)]}, configs={0: [(0, m.Config(length=1, pretrig=1))]},
                 triggers=[m.Trigger(100, 0, 0)])
    low = band_words(m.records(s)[0][0], 0)
    assert [w.gap for w in low] == [True, False]


# ------------------------------------------------------------
# Overrun from read times
# ------------------------------------------------------------

def test_overrun_when_writer_laps_unread_word():
    # word 49 + 256 = 305 completes with beat 611; a read in cycle 611 is late
    def case(read_cycle):
        s = stimulus(configs={0: [(0, m.Config(length=1, pretrig=1))]}, triggers=[m.Trigger(100, 0, 0)],
                     read_cycles={(0, 0): {0: [read_cycle, read_cycle + 1], 1: [120, 121]}})
        return m.records(s)[0][0]
    late = case(611)
    assert [w.overrun for w in band_words(late, 0)] == [True, True]
    assert late.status == 2
    assert case(610).status == 0


# ------------------------------------------------------------
# Record checker
# ------------------------------------------------------------

def workload_log():
    """REC lines of a clean workload run, one beat per cycle on each port."""
    lines = ["TEST workload seed 1"]
    for k in range(48):
        for odd in range(2):
            record = 2 * k + odd
            header = 428 + 65 * record
            for port in range(2):
                lines.append(f"REC port={port} ch={2 * port + odd} seq={k} trig_cycle={423 + 130 * k} "
                             f"hdr_cycle={header} first_cycle={header + 1} last_cycle={header + 64} "
                             f"words=32 status=0")
    lines += ["FIGURE segment_cycles 130.000", "FIGURE overruns 0", "BENCH PASS"]
    return lines


def bad_workload_log():
    """The clean log with two port 0 records swapped and a wrong status."""
    lines = workload_log()
    first = lines.index(next(line for line in lines if "port=0 ch=0 seq=2 " in line))
    second = lines.index(next(line for line in lines if "port=0 ch=1 seq=2 " in line))
    lines[first], lines[second] = lines[second], lines[first]
    changed = lines.index(next(line for line in lines if "port=1 ch=3 seq=5 " in line))
    lines[changed] = lines[changed].replace("status=0", "status=1")
    return ["NOTE written from bad_workload_log() in tests/test_model.py"] + lines


def run_checker(path):
    return subprocess.run([sys.executable, str(ROOT / "model" / "check_records.py"), str(path)],
                          capture_output=True, text=True)


def test_bad_log_case_is_current():
    case = (ROOT / "tests" / "cases" / "bad_records.log").read_text().splitlines()
    assert case == bad_workload_log()


def test_checker_rejects_bad_log():
    result = run_checker(ROOT / "tests" / "cases" / "bad_records.log")
    assert result.returncode == 1
    assert "port 0 record 5: order" in result.stdout
    assert "port 1 record 12: status 1, expected 0" in result.stdout


def test_checker_accepts_clean_log(tmp_path):
    path = tmp_path / "workload.log"
    path.write_text("\n".join(workload_log()) + "\n")
    result = run_checker(path)
    assert result.returncode == 0, result.stdout


def test_checker_fails_without_prediction(tmp_path):
    path = tmp_path / "phases.log"
    path.write_text("TEST phases seed 1\nBENCH PASS\n")
    result = run_checker(path)
    assert result.returncode == 1
    assert "no model prediction" in result.stdout


if __name__ == "__main__":
    # rewrite the bad log case
    (ROOT / "tests" / "cases" / "bad_records.log").write_text("\n".join(bad_workload_log()) + "\n")
