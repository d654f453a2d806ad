# ============================================================================
# test_model_decision_enable.py  DEC_EN in CONTROL and the decision flags
# ============================================================================

from model.channel import Channel, pack_words, quantize
from model.svr_model import ADDRESS_CONTROL, CONTROL_DECISION, CONTROL_RESET, LANES, SvrModel

RESET_LOW = 8
RELEASE_EDGE = RESET_LOW + 4
FIRST_TAKEN = RESET_LOW + 19
LATENCY = 7
ENABLED = CONTROL_RESET | CONTROL_DECISION


def traffic(cycles, seed=11):
    _, _, stokes = Channel(seed=seed).generate(cycles)
    return pack_words(quantize(stokes))


def run(writes, cycles=200, reset_low=None, valid=None, mark=None, seed=11):
    """Outputs after each edge, as (dec_valid, dec_mark, dec_data, CONTROL)."""
    reset_low = reset_low or set(range(RESET_LOW))
    words = traffic(cycles, seed)
    model = SvrModel()
    for edge, data in writes:
        model.schedule_write(edge, ADDRESS_CONTROL, data)
    outputs = []
    for c in range(cycles):
        reset_n = 0 if c in reset_low else 1
        valid_bit = 1 if valid is None else valid(c)
        mark_bit = (1 if c % 5 == 0 else 0) if mark is None else mark(c)
        model.step(reset_n, valid_bit, mark_bit, words[c])
        outputs.append((model.dec_valid, model.dec_mark, model.dec_data, model.read_register(ADDRESS_CONTROL)))
    return outputs


def flagged_lines(outputs):
    return [line for line, (valid, _, _, _) in enumerate(outputs) if valid]


# ----------------------------------------------------------------------------
# Register
# ----------------------------------------------------------------------------

def test_control_reset_value_and_mask():
    outputs = run([(RELEASE_EDGE + 10, 0xFFFF_FFFF), (RELEASE_EDGE + 20, 0x8)], cycles=40)
    assert outputs[RELEASE_EDGE][3] == 0x7
    assert outputs[RELEASE_EDGE + 10][3] == 0xF
    assert outputs[RELEASE_EDGE + 20][3] == 0x8


def test_core_reset_clears_decision_enable():
    reset_low = set(range(RESET_LOW)) | set(range(100, 104))
    outputs = run([(RELEASE_EDGE, ENABLED)], reset_low=reset_low, cycles=160)
    assert outputs[99][3] == 0xF
    assert outputs[104][3] == 0x7
    assert outputs[159][3] == 0x7


# ----------------------------------------------------------------------------
# Flags
# ----------------------------------------------------------------------------

def test_no_flags_without_decision_enable():
    outputs = run([], mark=lambda c: 1)
    assert flagged_lines(outputs) == []
    assert all(mark == 0 for _, mark, _, _ in outputs)


def test_decisions_do_not_depend_on_decision_enable():
    enabled = run([(RELEASE_EDGE, ENABLED)])
    disabled = run([])
    toggled = run([(RELEASE_EDGE, ENABLED), (60, CONTROL_RESET), (90, ENABLED), (120, CONTROL_RESET)])
    assert [line[2] for line in enabled] == [line[2] for line in disabled] == [line[2] for line in toggled]


def test_enable_at_release_flags_every_taken_word():
    outputs = run([(RELEASE_EDGE, ENABLED)])
    assert flagged_lines(outputs) == list(range(FIRST_TAKEN + LATENCY, 200))


def test_set_and_clear_in_traffic():
    # A write at edge U gates the flag of the word driven in cycle U - 7 onwards,
    # which leaves in expect line U.
    for set_edge, clear_edge in ((60, 90), (61, 62), (40, 41)):
        outputs = run([(set_edge, ENABLED), (clear_edge, CONTROL_RESET)])
        assert flagged_lines(outputs) == list(range(set_edge, clear_edge)), (set_edge, clear_edge)


def test_marks_follow_decision_enable():
    marks = {70, 71, 80, 95, 130}
    outputs = run([(84, ENABLED), (110, CONTROL_RESET)], mark=lambda c: 1 if c in marks else 0)
    marked = [line for line, (_, mark, _, _) in enumerate(outputs) if mark]
    assert marked == [c + LATENCY for c in sorted(marks) if 84 <= c + LATENCY < 110]


def test_gaps_keep_flags_low():
    outputs = run([(RELEASE_EDGE, ENABLED)], valid=lambda c: 1 if c % 3 == 0 else 0)
    assert flagged_lines(outputs) == [line for line in range(FIRST_TAKEN + LATENCY, 200)
                                      if (line - LATENCY) % 3 == 0]


def test_core_reset_in_traffic_leaves_flags_low():
    reset_low = set(range(RESET_LOW)) | set(range(100, 104))
    outputs = run([(RELEASE_EDGE, ENABLED)], reset_low=reset_low, cycles=300)
    flagged = flagged_lines(outputs)
    assert flagged == list(range(FIRST_TAKEN + LATENCY, 101))
    assert all(outputs[line][2] != outputs[line - 1][2] for line in range(130, 140))


def test_write_pending_across_core_reset():
    # The write waits through the reset and lands at the first edge after R
    # releases, so every word taken after the reset is flagged.
    reset_low = set(range(RESET_LOW)) | set(range(100, 104))
    outputs = run([(RELEASE_EDGE, ENABLED), (108, ENABLED)], reset_low=reset_low, cycles=300)
    flagged = flagged_lines(outputs)
    assert 101 not in flagged and 102 not in flagged
    assert flagged == list(range(FIRST_TAKEN + LATENCY, 101)) + list(range(104 + 19 + LATENCY, 300))


def test_write_lost_inside_core_reset():
    reset_low = set(range(RESET_LOW)) | set(range(100, 104))
    outputs = run([(RELEASE_EDGE, ENABLED), (106, ENABLED)], reset_low=reset_low, cycles=300)
    assert max(flagged_lines(outputs)) == 100
