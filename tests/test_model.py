import random

import pytest

from model import make_cases
from model.control import PhaseTracker, trim_frequency
from model.encoding import (
    BE, BS, CONTROL, FE, FS, NEGATIVE, POSITIVE, SE, SR, SS,
    Encoder, Scrambler, code_bits, decode, encode, scramble_byte,
)
from model.pixel import LineBuffer, Raster, TimingGenerator, fill_target, in_window
from model.receiver import receive
from model.source import StreamFormat, expected_pairs, link_words, pixel_value
from model.system import GenlockedInput, PixelSystem, Settings, start_for_fill

CONTROLS = (BS, BE, SR, FS, FE, SS, SE)
FULL_SIZE = Raster()
NARROW = Raster(h_active=48, h_sync_start=50, h_sync_end=52, h_total=56,
                v_active=43, v_sync_start=44, v_sync_end=45, v_total=45)
FILL_COLOUR = 0xFFFFFF


# 8b/10b

@pytest.mark.parametrize("disparity", [NEGATIVE, POSITIVE])
def test_8b10b_round_trip(disparity):
    for symbol in list(range(256)) + list(CONTROLS):
        code, following = encode(symbol, disparity)
        decoded, code_error, disparity_error, next_disparity = decode(code, disparity)
        assert (decoded, code_error, disparity_error) == (symbol, False, False), hex(symbol)
        assert next_disparity == following


def test_8b10b_known_codes():
    # abcdei fghj from the standard table, running disparity negative then positive
    known = {
        0x00: ("1001110100", "0110001011"),
        0x07: ("1110001011", "0001110100"),
        0xF1: ("1000110111", "1000110001"),
        0xEB: ("1101001110", "1101001000"),
        0x4A: ("0101010101", "0101010101"),
        0xF4: ("0010110111", "0010110001"),
        0xF5: ("1010101110", "1010100001"),
        BS: ("0011111010", "1100000101"),
        SR: ("0011110100", "1100001011"),
        BE: ("1101101000", "0010010111"),
        FS: ("0111101000", "1000010111"),
        FE: ("1110101000", "0001010111"),
        SS: ("0011110101", "1100001010"),
        SE: ("1011101000", "0100010111"),
    }
    for symbol, codes in known.items():
        for disparity, bits in zip((NEGATIVE, POSITIVE), codes):
            assert code_bits(encode(symbol, disparity)[0]) == bits, hex(symbol)


def test_8b10b_stream_is_balanced():
    generator = random.Random(5)
    encoder = Encoder()
    bits = ""
    for _ in range(4000):
        symbol = generator.choice(CONTROLS) if generator.random() < 0.05 else generator.randrange(256)
        bits += code_bits(encoder(symbol))
    balance = 0
    sums = []
    for position, bit in enumerate(bits, 1):
        balance += 1 if bit == "1" else -1
        sums.append(balance)
        if position % 10 == 0:
            assert balance in (0, 2)
    assert max(sums) - min(sums) <= 6
    assert "000000" not in bits and "111111" not in bits


def test_8b10b_errors():
    code, _ = encode(0x00, NEGATIVE)
    assert decode(code, POSITIVE)[1:3] == (False, True)
    assert decode(0b0000000000, NEGATIVE)[1] is True
    assert decode(0b1111110000, NEGATIVE)[1] is True


# scrambler

def test_scrambler_sequence_from_reset():
    lfsr = 0xFFFF
    out = []
    for _ in range(8):
        byte, lfsr = scramble_byte(lfsr, 0x00)
        out.append(byte)
    assert out == [0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82]


def test_scrambler_rules():
    scrambler = Scrambler()
    scrambler.lfsr = 0x1234
    assert scrambler(SR) == SR and scrambler.lfsr == 0xFFFF
    assert scrambler(0x00) == 0xFF
    assert scrambler(BS) == BS
    assert scrambler(0x00) == 0xC0
    plain = Scrambler(enable=False)
    assert [plain(symbol) for symbol in (SR, 0x5A, BE, 0x00)] == [SR, 0x5A, BE, 0x00]


# link

@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_receiver_returns_source_pixels(name):
    case = make_cases.CASES[name]
    form = make_cases.stream_format(case)
    lines = form.blanking_lines + 2 * form.v_total
    unpacker = receive(link_words(form, lines), descramble_enable=form.scramble)
    assert unpacker.pairs == expected_pairs(form, 2)
    assert unpacker.frames == 2
    assert unpacker.video_present
    assert unpacker.msa["hwidth"] == form.h_active and unpacker.msa["vtotal"] == form.v_total
    assert all(decoder.code_errors == decoder.disparity_errors == 0 for decoder in unpacker.decoders)


def test_receiver_with_largest_skew():
    form = StreamFormat(h_active=32, v_active=4, v_total=6, line_symbols=72, tu_valid=30,
                        close_last_tu=False, lane_skew=(28, 0, 11, 3))
    lines = form.blanking_lines + 2 * form.v_total
    assert receive(link_words(form, lines)).pairs == expected_pairs(form, 2)


def test_descrambling_needs_an_sr():
    form = make_cases.stream_format(make_cases.CASES["short_raster"])
    words = link_words(form, form.blanking_lines + form.v_total)
    assert receive(words[1:]).pairs == []


def test_case_files_are_current():
    for file_name, text in make_cases.render_all().items():
        path = make_cases.CASE_DIRECTORY / file_name
        assert path.exists(), file_name
        assert path.read_text() == text, f"{file_name} differs from the generator's output"


# fill and window

def test_fill_target():
    assert fill_target(FULL_SIZE) == 1104
    assert fill_target(NARROW) == 1032


def test_window_full_size():
    active = fill_target(FULL_SIZE)
    assert in_window(active - 800, FULL_SIZE) and in_window(active + 800, FULL_SIZE)
    assert not in_window(active - 900, FULL_SIZE)
    assert not in_window(active + 1000, FULL_SIZE)
    assert in_window(224, FULL_SIZE) and not in_window(223, FULL_SIZE)
    assert in_window(1984, FULL_SIZE) and not in_window(1985, FULL_SIZE)


def check_frame_pixels(pixels, raster):
    """Every pixel belongs to one input frame, at its own line and column."""
    width = 2 * raster.h_active
    frames = {pixel >> 16 for pixel in pixels}
    assert len(frames) == 1, f"pixels of frames {sorted(frames)}"
    for index, pixel in enumerate(pixels):
        line, x = divmod(index, width)
        assert pixel & 0xFFFF == ((line & 0xFF) << 8) | (x & 0xFF), f"pixel {index}"
    return frames.pop()


def test_narrow_raster_standby_600_ahead_loses_no_pixels():
    target = fill_target(NARROW)
    active = GenlockedInput(NARROW, start_for_fill(NARROW, target))
    standby = GenlockedInput(NARROW, start_for_fill(NARROW, target + 600))
    system = PixelSystem(NARROW, [active, standby], Settings(fill_colour=FILL_COLOUR))
    frames = system.run_frames(7)[2:6]

    previous = {}
    for frame in frames:
        assert frame.fills == [target, target + 600]
        assert frame.window == [True, True]
        assert frame.faults == [False, False]
        assert not frame.show_fill
        for index in range(2):
            number = check_frame_pixels(frame.reads[index], NARROW)
            assert number == previous.get(index, number - 1) + 1
            previous[index] = number
        check_frame_pixels(frame.video, NARROW)


def test_misaligned_standby_is_refused():
    target = fill_target(NARROW)
    active = GenlockedInput(NARROW, start_for_fill(NARROW, target))
    standby = GenlockedInput(NARROW, start_for_fill(NARROW, 2040))
    system = PixelSystem(NARROW, [active, standby])
    for frame in system.run_frames(5)[2:]:
        assert frame.window == [True, False]
        assert not frame.select_b and not frame.show_fill
    active.lose()
    frames = system.frames[-1:] + system.run_frames(4)
    assert frames[0].show_fill and frames[0].lines > NARROW.v_total
    assert frames[-1].select_b and not frames[-1].show_fill
    assert abs(frames[-1].fills[1] - target) <= NARROW.h_active


def test_lead_saturates_instead_of_wrapping():
    buffer = LineBuffer()
    buffer.write(0, 0, True, True)
    buffer.writer = buffer.latched + 65536 + 1104
    assert buffer.lead == 32767
    buffer.frame_start()
    assert buffer.fill == 32767 and not in_window(buffer.fill, FULL_SIZE)


def test_read_fault_on_unwritten_and_overwritten_rows():
    buffer = LineBuffer()
    buffer.write(1, 2, True, True)
    buffer.frame_start()
    buffer.read_row()
    assert buffer.read_fault
    buffer.frame_start()
    assert not buffer.read_fault
    for _ in range(1025):
        buffer.write(0, 0, False, False)
    buffer.read_row()
    assert buffer.read_fault


# acquisition, switching, loop

@pytest.mark.parametrize("start_fill", [100, 700, 1500, 2500, 3900])
def test_acquisition_lands_within_half_a_line(start_fill):
    source = GenlockedInput(NARROW, start_for_fill(NARROW, start_fill))
    system = PixelSystem(NARROW, [source, None], record_pixels=False)
    frames = system.run_frames(4)
    target = fill_target(NARROW)
    assert abs(frames[1].fills[0] - target) <= NARROW.h_active
    assert all(frame.lines == NARROW.v_total for frame in frames[1:3])
    assert frames[1].show_fill and not frames[2].show_fill


def decision_cycle(system):
    raster = system.timing.raster
    timing = system.timing
    return (raster.v_total - 1 - timing.v) * raster.h_total - timing.h


@pytest.mark.parametrize("early, same_frame", [(4, True), (5, True), (1, False)])
def test_loss_before_the_decision(early, same_frame):
    target = fill_target(NARROW)
    inputs = [GenlockedInput(NARROW, start_for_fill(NARROW, target)),
              GenlockedInput(NARROW, start_for_fill(NARROW, target + 40))]
    system = PixelSystem(NARROW, inputs, Settings(fill_colour=FILL_COLOUR))
    system.run_frames(4)
    for _ in range(decision_cycle(system) - early):
        system.step()
    inputs[0].lose()
    frames = system.run_frames(2)
    switch_frame = frames[0] if same_frame else frames[1]
    assert frames[0].select_b == same_frame and frames[0].show_fill != same_frame
    assert switch_frame.select_b and switch_frame.error == 0
    assert switch_frame.target == switch_frame.fills[1] - system.settings.slew


def test_loop_direction():
    tracker = PhaseTracker(NARROW)
    target = fill_target(NARROW)
    trims = []
    for _ in range(3):
        tracker.frame(target + 50, NARROW, 0x100, 0x10, 16, True)
        trims.append(tracker.trim)
    assert 0 < trims[0] < trims[1] < trims[2]
    tracker = PhaseTracker(NARROW)
    tracker.frame(target - 50, NARROW, 0x100, 0x10, 16, True)
    assert tracker.trim < 0


def test_closed_loop_pulls_the_fill_down():
    target = fill_target(NARROW)
    source = GenlockedInput(NARROW, start_for_fill(NARROW, target + 40))
    settings = Settings(gain_p=0xFFFF, gain_i=0xFFFF)
    system = PixelSystem(NARROW, [source, None], settings, record_pixels=False)
    frames = system.run_frames(24)[1:]
    assert frames[0].fills[0] == target + 40 and frames[0].trim > 0
    assert frames[-1].fills[0] < target + 20
    assert all(frame.window[0] for frame in frames)


def test_switch_sets_the_target_and_slews():
    tracker = PhaseTracker(NARROW)
    nominal = fill_target(NARROW)
    tracker.switched()
    error = tracker.frame(nominal + 40, NARROW, 0x100, 0x10, 16, True)
    assert error == 0 and tracker.trim == 0
    assert tracker.target == nominal + 24
    tracker.frame(nominal + 24, NARROW, 0x100, 0x10, 16, True)
    assert tracker.target == nominal + 8
    tracker.frame(nominal + 8, NARROW, 0x100, 0x10, 16, True)
    assert tracker.target == nominal


def test_pll_trim_format():
    assert trim_frequency(0) == 1.0
    assert trim_frequency(1) - 1.0 == pytest.approx(2.0 ** -30)
    assert trim_frequency(0x7FFFFF) == pytest.approx(1.0078, abs=1e-4)
    assert trim_frequency(0x800000) == pytest.approx(1.0 - 0.0078125)
    tracker = PhaseTracker(NARROW)
    tracker.frame(30000, NARROW, 0xFFFF, 0xFFFF, 16, True)
    tracker.frame(30000, NARROW, 0xFFFF, 0xFFFF, 16, True)
    assert tracker.trim == (1 << 23) - 1


# raster

def test_raster_commit_loads_at_the_next_frame_start():
    small = Raster(h_active=4, h_sync_start=5, h_sync_end=6, h_total=8,
                   v_active=3, v_sync_start=3, v_sync_end=4, v_total=5)
    other = Raster(h_active=4, h_sync_start=5, h_sync_end=6, h_total=10,
                   v_active=3, v_sync_start=3, v_sync_end=4, v_total=5)
    timing = TimingGenerator(small)
    for _ in range(39):
        timing.advance()
    timing.commit(other)
    assert timing.advance() and timing.now().frame_start and timing.raster == other

    timing = TimingGenerator(small)
    assert timing.now().frame_start
    timing.commit(other)
    for _ in range(39):
        assert not timing.advance()
    assert timing.advance() and timing.now().frame_start and timing.raster == other


def test_hold_blanking_repeats_the_last_line():
    timing = TimingGenerator(NARROW)
    lines = 0
    decisions = 0
    while True:
        now = timing.now()
        decisions += now.decision
        lines += now.line_start
        hold = now.line_end and now.v == NARROW.v_total - 1 and decisions < 3
        timing.advance(hold)
        if timing.now().frame_start:
            break
    assert lines == NARROW.v_total + 2 and decisions == 3


def test_pixel_content_rule():
    assert pixel_value(1, 2, 3) == 0x010203
    assert pixel_value(257, 258, 259) == 0x010203
    assert CONTROL & BS
