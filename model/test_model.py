import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from xpic import block, channel, partition_units  # noqa: E402
from xpic.cordic import wrap  # noqa: E402

LEVEL = 2896


def components(word):
    return [partition_units.field(word, index, 16) for index in range(4)]


def run_traffic(symbols, angles, noise=0.0, seed=3):
    model = block.Block()
    generator = random.Random(seed)
    link = channel.Channel(seed=seed)
    sent_symbols = []
    for number in range(symbols):
        sent, flags = channel.transmit(generator, 0, 2)
        words = channel.receive(link, sent, angles(number), noise, generator)
        for index, (word, flag) in enumerate(zip(words, flags)):
            model.beat(int(index == 0), flag, index, word)
        sent_symbols.append((sent, flags))
    return model, sent_symbols


def test_static_channel_recovers_symbols():
    model, sent_symbols = run_traffic(8, lambda n: 0.4)
    per_symbol = model.end_segment()
    assert model.status == 0
    for number in range(4, 8):
        sent, flags = sent_symbols[number]
        beats = [line for line in per_symbol[number] if line.mode != block.ALTERNATIVE]
        assert len(beats) == block.BINS
        for line, (h_sent, v_sent), flag in zip(beats, sent, flags):
            assert line.mode in (block.EXACT, block.ONE_OF)
            if flag:
                continue
            expected = (h_sent.real, h_sent.imag, v_sent.real, v_sent.imag)
            for value, reference in zip(components(line.data), expected):
                assert value * reference > 0
                assert abs(abs(value) - LEVEL) < LEVEL // 8


def test_start_up_window_at_full_rate():
    model, _ = run_traffic(5, lambda n: 0.4)
    per_symbol = model.end_segment()
    for number, lines in enumerate(per_symbol):
        beats = [line for line in lines if line.mode != block.ALTERNATIVE]
        zero = {line.mode in (block.EXACT_OR_ZERO, block.ONE_OF_OR_ZERO) for line in beats}
        if number <= 3:
            assert zero == {True}
        else:
            assert zero == {False}


def test_output_flags_follow_pattern():
    model, _ = run_traffic(1, lambda n: 0.0)
    beats = [line for line in model.end_segment()[0] if line.mode != block.ALTERNATIVE]
    assert [line.bin for line in beats] == list(range(block.BINS))
    assert [line.sos for line in beats] == [1] + [0] * (block.BINS - 1)
    pilots = [index for index, line in enumerate(beats) if line.pilot]
    assert pilots[:4] == [2, 3, 10, 11]
    assert len(pilots) == 256


def test_frequency_offset_is_tracked():
    model, _ = run_traffic(50, lambda n: n * math.radians(3.0), noise=30.0)
    frequency = model.loop.frequency
    assert abs(frequency * 360 / (1 << 24) - 3.0) < 0.15


def test_noise_keeps_loop_bounded():
    model, _ = run_traffic(40, lambda n: 0.3, noise=1500.0, seed=14)
    frequency = wrap(model.loop.frequency, 24) * 360 / (1 << 24)
    correction = wrap(model.loop.psi, 24) * 360 / (1 << 24)
    assert abs(frequency) < 0.2
    assert abs(correction) < 2.0


def test_loop_acquires_after_noise():
    model = block.Block()
    generator = random.Random(10)
    link = channel.Channel(seed=10)
    flags = [int(role is not None) for role in channel.pilot_pattern(0, 2)] * 4
    for _ in range(30):
        words = channel.noise_words(block.BINS, 2000.0, generator)
        for index, (word, flag) in enumerate(zip(words, flags)):
            model.beat(int(index == 0), flag, index, word)
    for number in range(100):
        sent, flags = channel.transmit(generator, 0, 2)
        words = channel.receive(link, sent, number * math.radians(1.0), 30.0, generator)
        for index, (word, flag) in enumerate(zip(words, flags)):
            model.beat(int(index == 0), flag, index, word)
    frequency = wrap(model.loop.frequency, 24)
    assert abs(frequency * 360 / (1 << 24) - 1.0) < 0.1


def test_errors_and_discard():
    model = block.Block()
    model.beat(0, 0, 0, 0)
    assert model.status == block.SOS_ERROR
    model.beat(1, 0, 0, 0)
    model.beat(0, 0, 5, 0)
    assert model.status & block.BIN_ERROR
    model.beat(0, 0, 2, 0)
    assert model.status & block.PILOT_ERROR
    model.beat(1, 0, 0, 0)
    assert model.status & block.SHORT_ERROR
    assert model.symbol_count == 1
    assert len(model.symbols[0].words) == 3


def test_configuration_applies_from_next_symbol():
    model = block.Block()
    generator = random.Random(4)
    link = channel.Channel(seed=4)
    for number in range(6):
        if number == 4:
            model.write(block.SCALE, 0x0912)
        sent, flags = channel.transmit(generator, 0, 2)
        words = channel.receive(link, sent, 0.4, 0.0, generator)
        for index, (word, flag) in enumerate(zip(words, flags)):
            model.beat(int(index == 0), flag, index, word)
    assert [symbol.config.out_shift for symbol in model.symbols] == [10, 10, 10, 10, 9, 9]


def test_write_strobes_and_status_clear():
    model = block.Block()
    model.write(block.NOISE, 0xFFFF_1234, 0x1)
    assert model.read(block.NOISE) == 0x134
    model.write(block.ID, 0)
    assert model.read(block.ID) == block.ID_VALUE
    model.status = 0xF
    model.write(block.STATUS, block.SHORT_ERROR)
    assert model.read(block.STATUS) == 0xD


def test_committed_cases_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    for name in ("axi", "irregular"):
        gen_cases.SCENARIOS[name]().finish()
        for suffix in ("cfg.hex", "in.hex", "out.hex", "txt"):
            written = (tmp_path / f"{name}.{suffix}").read_text()
            committed = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / f"{name}.{suffix}"
            assert committed.read_text() == written
