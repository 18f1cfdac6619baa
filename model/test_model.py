import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import leveler_model as model
from leveler_model import ADDR_CTRL, ADDR_LOG_COUNT, ADDR_LOG_DROPPED, ADDR_STATUS, ADDR_TAG_LOW, Drive, Frame, Stimulus

QUICK = model.SCENARIOS[:2]


def flat_skew(value=0):
    return [[[value] * 64 for _ in range(8)] for _ in range(4)]


def locked_words(group, pos, tap, cycle):
    return [Frame(cycle + 700 * lane, True, model.state_address(group, lane, pos), 0x80 | tap) for lane in range(8)]


def stimulus(commands, drives, frames, end, corner="fast", skew=None, depth=model.LOG_DEPTH):
    return Stimulus(corner, commands, drives, skew or flat_skew(), frames, end_cycle=end, log_depth=depth)


def answer(prediction, index):
    value, care = prediction.answers[index]
    assert care & 0xFFFF_FFFF == 0xFFFF_FFFF
    return value & 0xFFFF_FFFF


# expected data
def test_prbs_follows_its_polynomial():
    bits, _ = model.prbs_bits(0x1234_5678, 200)
    stream = [bits >> step & 1 for step in range(200)]
    for step in range(31, 200):
        assert stream[step] == stream[step - 31] ^ stream[step - 28]


def test_prbs_first_step_from_seed():
    bits, state = model.prbs_bits(1 << 30, 1)
    assert bits == 1
    assert state == (1 << 30) << 1 & 0x7FFF_FFFF | 1


# capture physics
def test_center_of_eye_is_certain_at_both_corners():
    for corner, tap in (("fast", 32), ("slow", 52)):
        samples = model.capture(corner, 0, 0, [1, 0, 1, 1, 0, 0, 1, 0], tap)
        assert [set(s) for s in samples] == [{1}, {0}, {1}, {1}, {0}, {0}, {1}, {0}]


def test_tap_zero_at_slow_samples_two_beats_later():
    samples = model.capture("slow", 0, 0, [1, 0, 1, 1, 0, 0, 1, 1], 0)
    assert [set(s) for s in samples] == [{1}, {1}, {0}, {0}, {1}, {1}, {0}, {0}]


def test_sample_on_a_data_edge_is_uncertain():
    strobe = model.strobe_delay_ps("fast")
    tap = 40
    skew = strobe - tap * model.CELL_DELAY_PS["fast"]["fall"] - 10_000
    samples = model.capture("fast", 0, skew, [1, 0, 1, 0, 1, 0, 1, 0], tap)
    assert samples[0] == {0, 1}


# lane rules
def run_with_rules(**registers):
    run = model.ScenarioRun(stimulus([], {}, [], 0), model.SCENARIOS[0])
    for name, value in registers.items():
        setattr(run, name, value)
    return run


def passing(passed):
    beat = frozenset({not passed}) if not passed else frozenset({False})
    return model.LaneResult([frozenset({0})] * 8, [beat] + [frozenset({False})] * 7, (0, 0), (0, 0))


def test_training_locks_at_rounded_down_center():
    run = run_with_rules(min_window=3)
    field = 0
    tap = 10
    for passed in (True, True, True, True, False):
        (new_state, _), = run.train((0, 0, 0), tap, field, passing(passed))
        tap, lock, field = new_state
    assert (tap, lock, field) == (11, 1, 0)


def test_single_chance_match_is_discarded():
    run = run_with_rules()
    (state, _), = run.train((0, 0, 0), 5, 0, passing(True))
    assert state == (6, 0, 0x80 | 5)
    (state, _), = run.train((0, 0, 0), 6, state[2], passing(False))
    assert state == (7, 0, 0)
    assert run.discarded[(0, 0, 0)] == 1


def test_pass_at_last_tap_closes_the_window():
    run = run_with_rules()
    first = model.TAPS - 8
    (state, _), = run.train((0, 0, 0), model.TAPS - 1, 0x80 | first, passing(True))
    assert state == (first + 3, 1, 0)


def test_sweep_wraps_to_tap_zero():
    run = run_with_rules()
    (state, alert), = run.train((0, 0, 0), model.TAPS - 1, 0, passing(False))
    assert state == (0, 0, 0) and alert == "sweep"


def votes(early, late):
    return model.LaneResult([frozenset({0})] * 8, [frozenset({False})] * 8, (early, early), (late, late))


def test_tracking_steps_at_threshold_and_clears_votes():
    run = run_with_rules(vote_threshold=10)
    (state, _), = run.track(30, 6, votes(5, 1))
    assert state == (31, 1, 0)
    (state, _), = run.track(30, 0xFA, votes(0, 3))
    assert state == (30, 1, 0xF7)


def test_votes_saturate():
    run = run_with_rules(vote_threshold=120)
    (state, _), = run.track(30, 0x82, votes(0, 8))
    assert model.signed8(state[2]) == -120 or state == (29, 1, 0)
    (state, _), = run.track(30, 0x81, votes(0, 8))
    assert state == (29, 1, 0)


def test_step_past_the_line_unlocks():
    run = run_with_rules(vote_threshold=1)
    (state, alert), = run.track(0, 0, votes(0, 1))
    assert state == (0, 0, 0) and alert == "track_end"


# commands and log
def enable_all(cycle=100, ctrl=0x3F):
    return Frame(cycle, True, ADDR_CTRL, ctrl)


def test_commands_before_ready_are_ignored_and_close_ones_dropped():
    commands = [(65, 0), (66, 0), (77, 0), (89, 0)]
    frames = [Frame(200, False, ADDR_TAG_LOW), Frame(900, False, model.ADDR_CMD_DROPPED)]
    prediction = model.predict(stimulus(commands, {}, frames, 1000), QUICK)
    assert answer(prediction, 0) == 2
    assert answer(prediction, 1) == 1


def test_dropped_command_steps_the_prbs():
    commands = [(100, 0), (111, 0), (124, 0)]
    prediction = model.predict(stimulus(commands, {}, [], 300), QUICK)
    first = prediction.expected_data[(0, 0)]
    bits, state = model.prbs_bits(1, 64)
    assert first == bits
    _, state = model.prbs_bits(state, 64)
    assert prediction.expected_data[(2, 0)] == model.prbs_bits(state, 64)[0]


def clean_traffic(count, start, errors=0, pos=0, groups=(0,)):
    commands = [(start + 12 * n, pos) for n in range(count)]
    drives = {(n, g): Drive(offset_ps=1000, errors=errors) for n in range(count) for g in groups}
    return commands, drives


def test_clean_locked_bursts_are_not_logged():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(20, 7000)
    frames.append(Frame(7500, False, ADDR_LOG_COUNT))
    prediction = model.predict(stimulus(commands, drives, frames, 7600), QUICK)
    assert prediction.ambiguities == []
    assert prediction.log == []
    assert answer(prediction, len(frames) - 1) == 0


def test_failing_bit_is_logged_with_mask_and_beat():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(3, 7000, errors=1 << (8 * 5 + 3))
    prediction = model.predict(stimulus(commands, drives, frames, 7300), QUICK)
    assert len(prediction.log) == 3
    entry = prediction.log[1]
    assert not entry.optional and entry.care == (1 << 128) - 1
    assert entry.value & ((1 << 44) - 1) == 1
    assert entry.value >> 64 & 0xFFFF_FFFF == 1 << 3
    assert entry.value >> 50 & 7 == 5


@pytest.mark.parametrize("depth", model.LOG_DEPTHS)
def test_log_full_counts_dropped_entries(depth):
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(depth + 6, 7000, errors=1)
    end = 7000 + 12 * (depth + 6) + 100
    frames += [Frame(end, False, ADDR_LOG_COUNT), Frame(end + 700, False, ADDR_LOG_DROPPED),
               Frame(end + 1400, False, ADDR_STATUS), Frame(end + 2100, False, model.ADDR_LOG + 4 * (depth - 1))]
    prediction = model.predict(stimulus(commands, drives, frames, end + 2200, depth=depth), QUICK[:1])
    assert answer(prediction, len(frames) - 4) == depth
    assert answer(prediction, len(frames) - 3) == 6
    status = answer(prediction, len(frames) - 2)
    assert status & model.STATUS_LOG_FULL and status & model.ALERT_OVERFLOW
    assert answer(prediction, len(frames) - 1) == depth - 1


def test_log_one_short_of_full_is_not_full():
    depth = 2048
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(depth - 1, 7000, errors=1)
    end = 7000 + 12 * (depth - 1) + 100
    frames += frames_at(end, (False, ADDR_LOG_COUNT, 0), (False, ADDR_STATUS, 0), (False, ADDR_LOG_DROPPED, 0))
    prediction = model.predict(stimulus(commands, drives, frames, end + 1500, depth=depth), QUICK[:1])
    assert answer(prediction, len(frames) - 3) == depth - 1
    assert not answer(prediction, len(frames) - 2) & (model.STATUS_LOG_FULL | model.ALERT_OVERFLOW)
    assert answer(prediction, len(frames) - 1) == 0


def test_missing_strobe_is_flagged_and_next_burst_recovers():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(6, 7000)
    del drives[(1, 0)]
    commands[2:] = [(cycle + 24, pos) for cycle, pos in commands[2:]]
    prediction = model.predict(stimulus(commands, drives, frames, 7300), QUICK)
    assert [entry.tag for entry in prediction.log] == [1]
    assert prediction.log[0].value >> 53 & 1


# rejection of bad stimulus
def test_burst_for_a_dropped_command_is_rejected():
    commands = [(100, 0), (111, 0)]
    drives = {(1, 0): Drive()}
    prediction = model.predict(stimulus(commands, drives, [enable_all(70)], 300), QUICK)
    assert any("dropped but has a burst" in message for message in prediction.ambiguities)


def test_strobe_on_a_clock_edge_is_rejected():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(2, 7000)
    edge = -model.strobe_delay_ps("fast") % model.CYCLE_PS
    for drive in drives.values():
        drive.offset_ps = edge - model.CYCLE_PS
    prediction = model.predict(stimulus(commands, drives, frames, 7200), QUICK)
    assert any("close to a clk edge" in message for message in prediction.ambiguities)


def test_wrong_seed_data_is_predicted_to_fail():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(1, 7000)
    prediction = model.predict(stimulus(commands, drives, frames, 7200), QUICK)
    drives[(0, 0)].errors = prediction.expected_data[(0, 0)] ^ model.prbs_bits(2, 64)[0]
    prediction = model.predict(stimulus(commands, drives, frames, 7200), QUICK)
    assert len(prediction.log) == 1 and prediction.log[0].value >> 64 & 0xFF


@pytest.mark.parametrize("delay", model.RING_APPLY_DELAY)
def test_log_clear_meeting_a_log_write_goes_first(delay):
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(4, 7000, errors=1)
    scenario = model.Scenario(delay, model.WRITEBACK_AFTER_ARRIVAL, False)
    probe = model.ScenarioRun(stimulus(commands, drives, frames, 7300), scenario).run()
    write = dict(probe.log_writes)[2]
    frames.append(Frame(write - delay, True, ADDR_CTRL, 0x31 | 1 << 8))
    frames.append(Frame(write + 800, False, ADDR_LOG_COUNT))
    run = model.ScenarioRun(stimulus(commands, drives, frames, write + 900), scenario).run()
    assert [entry.tag for entry in run.log_live] == [2, 3]
    assert run.answers[-1][0] & 0xFFFF_FFFF == 2


# pipeline offsets
@pytest.mark.parametrize("corner", ("fast", "slow"))
def test_toggle_arrives_after_the_synchronizer(corner):
    # 1 ns late, because an on-time preamble at the fast corner falls on a clk edge
    arrival, near = model.sync_arrival(model.strobe_delay_ps(corner) + 1000, False)
    assert not near
    assert arrival == model.TOGGLE_ARRIVAL[corner]


@pytest.mark.parametrize("corner", ("fast", "slow"))
def test_every_legal_offset_lands_in_the_learning_window(corner):
    low, high = model.LEARN_WINDOW
    for offset in range(-3000, 3001, 100):
        for late in (False, True):
            arrival, _ = model.sync_arrival(model.strobe_delay_ps(corner) + offset, late)
            assert low <= arrival <= high


def test_update_follows_the_last_beat():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(1, 7000)
    run = model.ScenarioRun(stimulus(commands, drives, frames, 7200), QUICK[0]).run()
    burst = run.commands[0].bursts[0]
    assert model.WRITEBACK_AFTER_ARRIVAL == 15
    assert burst.decided == burst.entries[3]
    assert burst.writeback == burst.toggle + 15 - model.WRITEBACK_BRACKET
    assert burst.state_read == burst.writeback - 3


def test_hold_rises_two_edges_after_a_missing_strobe():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(1, 7000)
    del drives[(0, 0)]
    run = model.ScenarioRun(stimulus(commands, drives, frames, 7200), QUICK[0]).run()
    burst = run.commands[0].bursts[0]
    assert burst.no_strobe
    assert run.groups[0].hold_set == burst.decided + 2


# framing and hold in back-to-back traffic
def flags(prediction):
    return [(entry.tag, entry.value >> 53 & 0xF, entry.value >> 57 & 0xF) for entry in prediction.log]


def test_short_burst_loses_the_next_one_with_no_strobe():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(8, 7000)
    drives[(2, 0)].kind = model.KIND_SHORT
    prediction = model.predict(stimulus(commands, drives, frames, 7300), QUICK)
    assert prediction.ambiguities == []
    assert flags(prediction) == [(2, 0, 1), (3, 1, 0)]


def test_spurious_edge_charges_the_early_toggle_to_the_next_burst():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(4, 7000)
    drives[(2, 0)].kind = model.KIND_SPURIOUS
    frames.append(Frame(7100, False, model.ADDR_LAST_ARRIVAL))
    prediction = model.predict(stimulus(commands, drives, frames, 7900), QUICK)
    assert prediction.ambiguities == []
    assert flags(prediction) == [(2, 0, 1), (3, 0, 1)]
    assert answer(prediction, len(frames) - 1) & 0xF == 0


def relearning_with_a_dead_burst():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(8, 7000)
    del drives[(0, 0)]
    frames.append(Frame(7300, False, model.ADDR_ARRIVAL))
    return stimulus(commands, drives, frames, 7400)


def test_error_on_a_held_group_keeps_the_scheduled_release():
    prediction = model.predict(relearning_with_a_dead_burst(), QUICK)
    assert flags(prediction) == [(0, 1, 0), (1, 1, 0)]
    assert answer(prediction, len(prediction.answers) - 1) == 3


def test_cancelled_release_locks_up(monkeypatch):
    # the rule above is broken on purpose, so the check must see every later burst lost
    set_hold = model.ScenarioRun.set_hold
    monkeypatch.setattr(model.ScenarioRun, "set_hold", lambda run, cycle, group, keep=False: set_hold(run, cycle, group))
    prediction = model.predict(relearning_with_a_dead_burst(), QUICK)
    assert flags(prediction) != [(0, 1, 0), (1, 1, 0)]
    assert len(prediction.log) == 8


def forced_while_counting(steps):
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(len(steps) + 1, 7000)
    cycle = 7000
    for number, step in enumerate(steps):
        cycle += 12 * step
        commands[number + 1] = (cycle, 0)
    frames.append(Frame(commands[1][0] + 12, True, ADDR_CTRL, 0x31 | 1 << 12))
    frames.append(Frame(cycle + 300, False, ADDR_STATUS))
    return stimulus(commands, drives, frames, cycle + 400)


def test_force_hold_cuts_the_counting_burst_and_the_next_one_frames():
    prediction = model.predict(forced_while_counting((2, 2, 2)))
    assert prediction.ambiguities == []
    assert flags(prediction) == [(1, 0, 1)]
    assert answer(prediction, len(prediction.answers) - 1) & 0xF0000 == 0x10000


def test_force_hold_in_back_to_back_traffic_loses_every_burst_to_the_gap():
    prediction = model.predict(forced_while_counting((1, 1, 1, 2, 1)))
    assert prediction.ambiguities == []
    assert flags(prediction) == [(1, 0, 1), (2, 0, 1), (3, 0, 1)]


def test_group_enable_writes_in_traffic_flag_no_burst():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(20, 7000, errors=1 << 3)
    disable = commands[5][0] + 1
    enable = commands[11][0] + 1
    frames += [Frame(disable, True, ADDR_CTRL, 0x30), Frame(enable, True, ADDR_CTRL, 0x31),
               Frame(7600, False, ADDR_STATUS)]
    prediction = model.predict(stimulus(commands, drives, frames, 7700))
    assert prediction.ambiguities == []
    assert [entry.tag for entry in prediction.log] == list(range(6)) + list(range(12, 20))
    assert all(not entry.optional and entry.value >> 53 & 0xFF == 0 for entry in prediction.log)
    assert all(entry.value >> 64 & 0xFF == 1 << 3 for entry in prediction.log)
    assert answer(prediction, len(frames) - 1) & (model.STICKY_MASK | model.STATUS_ALERT) == 0


def test_disabled_group_holds_after_its_last_burst_in_flight():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(10, 7000)
    frames.append(Frame(commands[5][0] + 1, True, ADDR_CTRL, 0x30))
    run = model.ScenarioRun(stimulus(commands, drives, frames, 7300), QUICK[1]).run()
    bursts = [run.commands[tag].bursts.get(0) if tag in run.commands else None for tag in range(10)]
    assert all(burst.framed for burst in bursts[:6]) and bursts[6:] == [None] * 4
    assert run.groups[0].hold and run.groups[0].hold_set == bursts[5].decided + model.HOLD_SET_DELAY


def test_another_toggle_decides_a_counting_burst_at_once():
    run = run_with_rules()
    run.ctrl = 0x31
    run.command(100, 0, 0)
    run.command(112, 1, 0)
    first, second = (run.commands[tag].bursts[0] for tag in (0, 1))
    for burst in (first, second):
        run.arm(burst.tpre - model.ARM_BEFORE, burst)
    run.toggle_arrives(first.tpre + 3, 0, (0, "preamble"))
    run.entry_arrives(first.tpre + 6, 0, None)
    run.toggle_arrives(second.tpre + 2, 0, (1, "preamble"))
    assert first.decided == second.tpre + 2 and first.framing
    assert second.toggle == second.tpre + 2 and second.decided is None


def counting_pair():
    run = run_with_rules()
    run.ctrl = 0x31
    run.command(100, 0, 0)
    run.command(112, 1, 0)
    first, second = (run.commands[tag].bursts[0] for tag in (0, 1))
    for burst in (first, second):
        run.arm(burst.tpre - model.ARM_BEFORE, burst)
    run.toggle_arrives(first.tpre + 3, 0, (0, "preamble"))
    return run, first, second


def test_toggle_in_the_cycle_of_the_fourth_entry_is_a_framing_error():
    run, first, second = counting_pair()
    fourth = first.tpre + 12
    for cycle in (first.tpre + 5, first.tpre + 7, first.tpre + 10):
        run.at(cycle, 2, run.entry_arrives, 0, (0, 0, "edge", None, 0))
    run.at(fourth, 2, run.entry_arrives, 0, (0, 0, "spurious", None, 0))
    run.at(fourth, 1, run.toggle_arrives, 0, (0, "edge"))
    run.stim.end_cycle = fourth + 1
    run.run()
    assert first.decided == fourth and first.superseded and first.framing
    assert first.entries == [first.tpre + 5, first.tpre + 7, first.tpre + 10]
    assert second.toggle == fourth and second.entries == []


def test_entry_in_the_toggle_cycle_is_not_counted():
    run, first, _ = counting_pair()
    run.entry_arrives(first.tpre + 3, 0, (0, 0, "edge", None, 0))
    run.entry_arrives(first.tpre + 5, 0, (0, 0, "edge", None, 0))
    assert first.entries == [first.tpre + 5]


def test_spurious_edge_shifts_the_captured_samples():
    run = run_with_rules()
    run.releases[0] = [0]
    run.add_drive(0, 0, 10, Drive(kind=model.KIND_SPURIOUS))
    start = 10 * model.CYCLE_PS + run.strobe_ps
    falls = sorted(event for event in run.groups[0].events)
    burst = model.Burst((0, 0), 0, 0, 0, 10, 4)
    burst.counted = [(None, 0, label, rise, fall) for fall, _, _, label, rise in falls[1:5]]
    edges = run.capture_edges(burst, start - run.strobe_ps + model.PREAMBLE_PS)
    assert edges == (0, 10_000, 20_000, 24_000, 26_000, 30_000, 40_000, 50_000)


def test_early_pulse_opens_the_gate_and_shifts_the_samples_by_two_beats():
    run = run_with_rules()
    run.releases[0] = [0]
    run.add_drive(0, 0, 10, Drive(kind=model.KIND_EARLY_PULSE))
    start = 10 * model.CYCLE_PS + run.strobe_ps
    falls = sorted(event for event in run.groups[0].events)
    assert [label for _, _, _, label, _ in falls[:2]] == ["pulse", "preamble"]
    assert falls[0][0] == start - model.EARLY_PULSE_START_PS
    burst = model.Burst((0, 0), 0, 0, 0, 10, 4)
    burst.counted = [(None, 0, label, rise, fall) for fall, _, _, label, rise in falls[1:5]]
    edges = run.capture_edges(burst, start - run.strobe_ps + model.PREAMBLE_PS)
    assert edges == (-22_800, -20_000, 0, 10_000, 20_000, 30_000, 40_000, 50_000)


# lane state
def test_update_compares_the_clamped_stored_tap():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    frames[1].data = 0x80 | 100
    commands, drives = clean_traffic(1, 7000)
    prediction = model.predict(stimulus(commands, drives, frames, 7200), QUICK)
    assert {tap for tap, lock, _ in prediction.states[(0, 0, 0)]} == {model.TAPS - 1}
    assert prediction.dropped_updates == 0


def test_votes_saturate_before_the_threshold_compare():
    run = run_with_rules(vote_threshold=120)
    (state, _), = run.track(30, 124, votes(8, 0))
    assert state == (31, 1, 0)


def test_discarded_window_clears_the_field():
    run = run_with_rules(min_window=4)
    (state, _), = run.train((0, 0, 0), 12, 0x80 | 10, passing(False))
    assert state == (13, 0, 0)


# registers
def frames_at(cycle, *requests):
    return [Frame(cycle + 700 * number, write, address, data) for number, (write, address, data) in enumerate(requests)]


def test_vote_threshold_is_seven_bits_clamped_to_120():
    frames = frames_at(100, (True, model.ADDR_TRACK, 4 | 127 << 8), (True, model.ADDR_TRACK, 4 | 200 << 8),
                       (True, model.ADDR_STATUS, 0xFFFF_FFFF))
    prediction = model.predict(stimulus([], {}, frames, 2300), QUICK)
    assert answer(prediction, 0) >> 8 & 0x7F == 120
    assert answer(prediction, 1) >> 8 & 0x7F == 72
    assert answer(prediction, 2) == model.STATUS_READY


def test_log_clear_also_clears_the_dropped_count():
    frames = [enable_all(100, 0x31)] + locked_words(0, 0, 32, 800)
    commands, drives = clean_traffic(1030, 7000, errors=1)
    end = 7000 + 12 * 1030 + 100
    frames += frames_at(end, (True, ADDR_CTRL, 0x31 | 1 << 8), (False, ADDR_LOG_DROPPED, 0))
    prediction = model.predict(stimulus(commands, drives, frames, end + 800), QUICK[:1])
    assert answer(prediction, len(frames) - 1) == 0


@pytest.mark.parametrize("depth, value", ((1024, 0x4C45_0001), (2048, 0x4C45_0002)))
def test_id_names_the_log_depth(depth, value):
    prediction = model.predict(stimulus([], {}, frames_at(100, (False, model.ADDR_ID, 0)), 900, depth=depth), QUICK)
    assert answer(prediction, 0) == value


@pytest.mark.parametrize("depth", model.LOG_DEPTHS)
def test_log_window_ends_at_the_depth(depth):
    top = model.ADDR_LOG + 4 * depth
    frames = frames_at(100, (False, top - 1, 0), (False, top, 0), (True, top - 4, 0x1234), (False, 0x3FFF, 0))
    prediction = model.predict(stimulus([], {}, frames, 3000, depth=depth), QUICK)
    header = (1 << 47 | (top - 1) << 32)
    assert prediction.answers[0] == (header, model.MASK48 & ~model.MASK32)
    assert answer(prediction, 1) == 0
    assert prediction.answers[2][1] & model.MASK32 == 0
    assert answer(prediction, 3) == 0


@pytest.mark.parametrize("depth", model.LOG_DEPTHS)
def test_bist_mode_refuses_the_sram_windows_only(depth):
    top = model.ADDR_LOG + 4 * depth
    frames = frames_at(0, (False, top - 1, 0), (False, top, 0), (False, model.ADDR_STATE + 2047, 0),
                       (False, model.ADDR_STATE + 2048, 0))
    bist = stimulus([], {}, frames, 3000, depth=depth)
    bist.bist_mode = True
    prediction = model.predict(bist, QUICK)
    assert prediction.answers[0] == ((top - 1) << 32, model.MASK48)
    assert answer(prediction, 1) == 0
    assert prediction.answers[2] == ((model.ADDR_STATE + 2047) << 32, model.MASK48)
    assert answer(prediction, 3) == 0


@pytest.mark.parametrize("depth, earliest, latest", ((1024, 25_600, 30_000), (2048, 66_560, 70_960)))
def test_bist_ends_between_its_march_and_the_margin(depth, earliest, latest):
    assert model.bist_min_cycles(depth) == earliest and model.bist_cycles(depth) == latest
    frames = [Frame(earliest - 200, False, model.ADDR_BIST_RESULT), Frame(earliest + 600, False, model.ADDR_BIST_RESULT),
              Frame(latest + 200, False, model.ADDR_BIST_RESULT)]
    bist = stimulus([], {}, frames, latest + 400, depth=depth)
    bist.bist_mode = True
    prediction = model.predict(bist, QUICK[:1])
    assert answer(prediction, 0) == 0
    assert prediction.answers[1][1] & 1 << 16 == 0
    assert answer(prediction, 2) == 1 << 16


def test_bist_mode_is_ready_at_edge_two():
    frames = frames_at(0, (False, ADDR_STATUS, 0), (False, model.ADDR_BIST_RESULT, 0), (False, model.ADDR_LOG, 0))
    bist = stimulus([(100, 0)], {}, frames, 2200)
    bist.bist_mode = True
    prediction = model.predict(bist, QUICK)
    assert answer(prediction, 0) == model.STATUS_READY
    assert answer(prediction, 1) == 0
    assert prediction.answers[2] == (model.ADDR_LOG << 32, model.MASK48)
    functional = model.predict(stimulus([], {}, frames, 2200), QUICK)
    assert functional.answers[0] == (ADDR_STATUS << 32, model.MASK48)


# commands and seeds
def test_command_finding_six_bursts_in_flight_is_dropped(monkeypatch):
    # only closer commands than the board may send can fill the queue
    monkeypatch.setattr(model, "COMMAND_SPACING", 6)
    frames = [Frame(100, True, model.ADDR_TIMING, 47), enable_all(800, 0x31)]
    commands = [(1500 + 6 * number, 0) for number in range(7)]
    frames.append(Frame(1700, False, model.ADDR_CMD_DROPPED))
    prediction = model.predict(stimulus(commands, {}, frames, 1800), QUICK)
    assert answer(prediction, 2) == 1


def test_seed_written_before_the_first_beat_reaches_an_accepted_command():
    seed = 0x1234_5678
    frames = [Frame(100, True, model.ADDR_TIMING, 47), enable_all(800, 0x31), Frame(7010, True, model.ADDR_SEED, seed)]
    commands = [(7000, 0), (7012, 0), (7100, 0)]
    prediction = model.predict(stimulus(commands, {}, frames, 7300), QUICK)
    assert prediction.ambiguities == []
    first, state = model.prbs_bits(seed, 64)
    assert prediction.expected_data[(0, 0)] == first
    assert prediction.expected_data[(1, 0)] == model.prbs_bits(state, 64)[0]
    assert prediction.expected_data[(0, 1)] == model.prbs_bits(1, 64)[0]
