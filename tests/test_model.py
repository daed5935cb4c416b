import math
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import dingo_model as dm  # noqa: E402
import gen_cases  # noqa: E402
from dingo_model import AxiOp, Model, Source, Stimulus  # noqa: E402

MODEL = Model()


def setup_ops(preamble, ctrl=1, at=12):
    ops = [AxiOp("write", dm.PREAMBLE0 + 4 * index, at + 4 * index, preamble[index])
           for index in range(8)]
    ops.append(AxiOp("write", dm.CTRL, at + 32, ctrl))
    return ops


def make_stimulus(length, bursts, core_low=range(0, 8), axi_low=range(0, 8)):
    stimulus = Stimulus.idle(length)
    for edge in core_low:
        stimulus.rst_n[edge] = 0
    for edge in axi_low:
        stimulus.axi_rst_n[edge] = 0
    for start, words in bursts:
        for offset, word in enumerate(words):
            stimulus.words[start + offset] = word
    return stimulus


def transmit(source, preamble, count, phase, freq):
    transmitted = dm.preamble_symbols(preamble) + source.qam16(count * 8 - 128)
    return transmitted, dm.words_of(dm.channel(transmitted, phase, freq))


# tables

def test_sine_table():
    assert dm.SINE[0] == 0 and dm.SINE[256] == 256
    for angle in range(1024):
        c, s = dm.coefficients(angle)
        assert c == round(256 * math.cos(2 * math.pi * angle / 1024))
        assert s == round(256 * math.sin(2 * math.pi * angle / 1024))


def test_cordic_constants():
    for i, step in enumerate(dm.CORDIC_ANGLES):
        assert step == round((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi))


def test_test_phases():
    assert dm.tile_test_phases(16) == [((k - 8) * 64) % 4096 for k in range(16)]
    for tiles in (12, 14):
        for k in range(tiles):
            exact = (k - tiles // 2) * 1024 / tiles
            assert abs(exact - math.floor(exact) - 0.5) > 0.01
            assert dm.tile_test_phases(tiles)[k] == math.floor(exact + 0.5) % 4096


def test_cordic_accuracy():
    source = Source(5)
    for _ in range(500):
        angle = source.random.random() * 2 * math.pi
        radius = 1e5 + source.random.random() * 4e6
        x, y = round(radius * math.cos(angle)), round(radius * math.sin(angle))
        want = math.atan2(y, x) / (2 * math.pi) * (1 << 20)
        error = (dm.cordic(x, y) - want + (1 << 19)) % (1 << 20) - (1 << 19)
        assert abs(error) < 8, (x, y, error)


# recovery through the ports

def run_bursts(settings, preamble_written=None, gap=0):
    source = Source(7)
    preamble = tuple(source.integer(1 << 32) for _ in range(8))
    bursts, transmitted, edge = [], [], 64
    for phase, freq, count in settings:
        symbols, words = transmit(source, preamble, count, phase, freq)
        bursts.append((edge, words))
        transmitted.append((edge, symbols))
        edge += max(count, 256) + gap
    stimulus = make_stimulus(edge + dm.LATENCY + 8, bursts)
    result = MODEL.run(stimulus, setup_ops(preamble_written or preamble))
    return result, transmitted


def test_noise_free_bursts():
    settings = [(100.0, 0.0, 40), (100.0, 0.01, 64), (10.0, -0.05, 256), (190.0, 0.2, 48),
                (280.0, -0.23, 40), (-135.0, 0.1, 17), (45.0, 0.0, 300)]
    result, transmitted = run_bursts(settings)
    assert not result.hazards, result.hazards
    by_start = {burst.start: burst for burst in result.bursts}
    for (start, symbols), (phase, freq, count) in zip(transmitted, settings):
        burst = by_start[start]
        assert burst.fate == "complete"
        words = result.burst_output(burst)
        assert len(words) == count
        assert words[0].start and words[-1].end and not words[-1].abort
        assert result.outputs[start + dm.LATENCY] is words[0]
        before = result.outputs[start + dm.LATENCY - 1]
        assert not before.valid or before.end
        assert dm.symbol_errors(words, symbols, first=0) == 0, (phase, freq)


def test_wrong_preamble_is_seen():
    wrong = tuple(0x5A5A5A5A ^ index for index in range(8))
    result, transmitted = run_bursts([(100.0, 0.01, 64)], preamble_written=wrong)
    burst = result.bursts[0]
    words = result.burst_output(burst)
    assert dm.symbol_errors(words, transmitted[0][1]) > 0


def test_output_zero_outside_bursts():
    result, _ = run_bursts([(30.0, 0.0, 20)])
    for out in result.outputs[2:]:
        if not out.valid:
            assert out == dm.Output(check=1)
    assert not result.outputs[0].check and not result.outputs[1].check


# burst rules and counters

def single_burst(count, fault=None, restart=None):
    source = Source(9)
    preamble = tuple(source.integer(1 << 32) for _ in range(8))
    _, words = transmit(source, preamble, max(count, 17), 20.0, 0.0)
    words = words[:count]
    last = words[-1]
    words[-1] = dm.Word(1, last.start, 1, last.i, last.q)
    if restart is not None:
        word = words[restart]
        words[restart] = dm.Word(1, 1, word.end, word.i, word.q)
    if fault is not None:
        words.insert(fault, dm.IDLE)
    stimulus = make_stimulus(64 + len(words) + dm.LATENCY + 20, [(64, words)])
    return MODEL.run(stimulus, setup_ops(preamble))


def test_fault_ages():
    dropped = single_burst(300, fault=255)
    assert dropped.bursts[0].fate == "dropped"
    assert not any(out.valid for out in dropped.outputs)
    assert dropped.counters[64 + 256] == (1, 0, 1, 0)
    assert dropped.counters[64 + 255] == (1, 0, 0, 0)

    cut = single_burst(300, fault=256)
    words = cut.burst_output(cut.bursts[0])
    assert len(words) == 256 and words[-1].end and words[-1].abort
    assert cut.counters[64 + 257] == (1, 0, 0, 1)
    assert cut.counters[-1] == (1, 0, 0, 1)

    restarted = single_burst(300, restart=256)
    assert restarted.bursts[0].fate == "cut"
    assert restarted.counters[-1] == (1, 0, 0, 1)


def test_short_burst_dropped_at_end():
    result = single_burst(16)
    assert result.bursts[0].fate == "dropped"
    assert result.counters[64 + 16] == (1, 0, 1, 0)
    assert result.counters[64 + 15] == (1, 0, 0, 0)


def test_spacing():
    source = Source(3)
    preamble = tuple(source.integer(1 << 32) for _ in range(8))
    bursts = []
    for start in (64, 64 + 255, 64 + 256 + 20, 64 + 256 + 20 + 256):
        bursts.append((start, transmit(source, preamble, 17, 0.0, 0.0)[1]))
    result = MODEL.run(make_stimulus(1200, bursts), setup_ops(preamble))
    assert [b.start for b in result.bursts] == [64, 340, 596]
    assert result.refused == [(319, "spacing")]


def test_counter_clear_meets_increment():
    source = Source(4)
    preamble = tuple(source.integer(1 << 32) for _ in range(8))
    bursts = [(64, transmit(source, preamble, 17, 0.0, 0.0)[1]),
              (330, transmit(source, preamble, 17, 0.0, 0.0)[1])]
    ops = setup_ops(preamble) + [AxiOp("write", dm.CLEAR, 330, 1),
                                 AxiOp("read", dm.BURSTS_IN, 330),
                                 AxiOp("read", dm.BURSTS_IN, 334)]
    result = MODEL.run(make_stimulus(700, bursts), ops)
    assert [r.read_data for r in result.axi[-2:]] == [1, 1]
    assert result.counters[330][0] == 1 and result.counters[331][0] == 1

    ops[-3] = AxiOp("write", dm.CLEAR, 328, 1)
    result = MODEL.run(make_stimulus(700, bursts), ops)
    assert result.counters[329][0] == 0 and result.counters[331][0] == 1


def test_reset_release():
    source = Source(6)
    preamble = tuple(source.integer(1 << 32) for _ in range(8))
    for offset, taken in ((-1, False), (0, True)):
        low = range(100, 104)
        release = 104
        words = transmit(source, preamble, 17, 0.0, 0.0)[1]
        stimulus = make_stimulus(600, [(release + 1 + offset, words)],
                                 core_low=list(range(0, 8)) + list(low))
        ops = setup_ops(preamble) + [AxiOp("read", dm.STATUS, 104),
                                     AxiOp("read", dm.STATUS, 110)]
        result = MODEL.run(stimulus, ops)
        assert bool(result.bursts) == taken
        assert [r.read_data for r in result.axi[-2:]] == [1, 0]
        assert all(not out.valid for out in result.outputs[102:106])


def test_axi_reset_handshake():
    stimulus = make_stimulus(200, [])
    ops = [AxiOp("read", dm.CTRL, 6), AxiOp("write", dm.CTRL, 6, 1), AxiOp("read", dm.CTRL, 16),
           AxiOp("write", dm.CTRL, 16, 0), AxiOp("read", dm.CTRL, 20), AxiOp("read", 0x50, 24)]
    result = MODEL.run(stimulus, ops)
    assert [r.handshake for r in result.axi] == [12, 12, 16, 16, 20, 24]
    reads = [(r.response, r.read_data) for op, r in zip(ops, result.axi) if op.kind == "read"]
    assert reads == [(dm.OKAY, 0), (dm.OKAY, 1), (dm.OKAY, 0), (dm.SLVERR, 0)]


def test_write_at_start_edge():
    source = Source(8)
    preamble = tuple(source.integer(1 << 32) for _ in range(8))
    words = transmit(source, preamble, 17, 0.0, 0.0)[1]
    for edge, latched in ((64, 5), (66, 0)):
        ops = setup_ops(preamble) + [AxiOp("write", dm.FIXED_FREQ, edge, 5)]
        result = MODEL.run(make_stimulus(500, [(64, words)]), ops)
        assert result.bursts[0].params.fixed_freq == latched


def test_hazard_is_flagged():
    ops = setup_ops((0,) * 8) + [AxiOp("read", dm.CTRL, 100), AxiOp("read", dm.CTRL, 102)]
    result = MODEL.run(make_stimulus(200, []), ops)
    assert any("before the last response" in text for text in result.hazards)


def test_generator_catches_wrong_expectation():
    case = gen_cases.Case("wrong", 1, [])
    case.begin()
    case.burst(64, 20, expect="dropped")
    try:
        case.run(MODEL, 400)
    except RuntimeError as error:
        assert "expected dropped" in str(error)
    else:
        raise AssertionError("the generator accepted a wrong expectation")


def test_cases_up_to_date():
    command = [sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--check"]
    run = subprocess.run(command, capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
        else:
            print(f"ok   {test.__name__}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
