import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import brc_model as model  # noqa: E402


def tile(tag, set_index, bank):
    return (tag << 9) | (set_index << 2) | bank


def run(combiner, schedule, until):
    """schedule: {cycle: [(row, tile, slice)]}; each request is presented in its cycle."""
    while combiner.cycle < until:
        for row, number, slice_index in schedule.get(combiner.cycle, []):
            combiner.rows[row].wishes.append(model.Request(row, number, slice_index))
        combiner.step()
    return combiner


def answers(combiner, row):
    return [(presented, cause) for presented, who, _, _, cause, _ in combiner.log if who == row]


# REQUESTS

def test_lone_request_is_accepted_read_and_delivered():
    combiner = run(model.Combiner(), {10: [(3, tile(7, 5, 3), 2)]}, 200)
    assert answers(combiner, 3) == [(10, "allocate")]
    read_cycle, read_tile = combiner.reads[0]
    assert read_tile == tile(7, 5, 3)
    assert model.WINDOW_DEFAULT + 4 <= read_cycle - 10 <= model.WINDOW_DEFAULT + 8
    assert [item[2:] for item in combiner.multicasts] == [(tile(7, 5, 3), (3,))]


def test_window_sets_the_read_delay():
    combiner = run(model.Combiner(windows=[0, 5, 40, 255]), {4: [(0, tile(1, 1, 0), 0), (1, tile(1, 1, 2), 0)]}, 400)
    delays = sorted(cycle - 4 for cycle, _ in combiner.reads)
    assert delays == [0 + 6, 40 + 6]


def test_same_tile_in_consecutive_cycles_merges():
    shared = tile(9, 9, 1)
    combiner = run(model.Combiner(), {5: [(2, shared, 0)], 6: [(4, shared, 3)]}, 200)
    assert answers(combiner, 4) == [(6, "merge")]
    assert len(combiner.reads) == 1
    assert combiner.multicasts[0][3] == (2, 4)


def test_same_row_twice_waits():
    again = tile(3, 3, 2)
    combiner = run(model.Combiner(), {5: [(6, again, 0)], 6: [(6, again, 1)]}, 13)
    assert answers(combiner, 6) == [(5, "allocate"), (6, "waiting")]


def test_request_after_the_read_is_issued():
    late = tile(4, 4, 0)
    combiner = model.Combiner()
    combiner.rows[1].wishes.append(model.Request(1, late, 0))
    while not combiner.reads:
        combiner.step()
    read_cycle = combiner.reads[0][0]
    run(combiner, {read_cycle + 6: [(2, late, 0)]}, read_cycle + 20)
    assert answers(combiner, 2)[0] == (read_cycle + 6, "issued")


def test_third_tile_of_a_set_is_refused():
    schedule = {5: [(0, tile(1, 20, 1), 0)], 6: [(1, tile(2, 20, 1), 0)], 7: [(2, tile(3, 20, 1), 0)]}
    combiner = run(model.Combiner(), schedule, 20)
    assert answers(combiner, 1) == [(6, "allocate")]
    assert answers(combiner, 2)[0] == (7, "set full")


def test_slots_run_out():
    slots = model.fetch_slots()
    schedule = {5 + index: [(0, tile(index, index, 2), 0)] for index in range(slots)}
    schedule[5 + slots] = [(1, tile(99, 99, 2), 0)]
    combiner = run(model.Combiner(), schedule, 5 + slots + 8)
    assert answers(combiner, 1)[0] == (5 + slots, "slots full")


def test_crossbar_takes_rows_round_robin():
    schedule = {3: [(7, tile(1, 1, 2), 0)], 10: [(0, tile(2, 2, 2), 0), (5, tile(3, 3, 2), 0), (9, tile(4, 4, 2), 0)]}
    combiner = run(model.Combiner(), schedule, 30)
    assert answers(combiner, 9) == [(10, "allocate")]
    assert answers(combiner, 0)[0] == (10, "crossbar")
    assert answers(combiner, 0)[1] == (17, "allocate")


def test_hold_reserves_a_freed_slot():
    combiner = model.Combiner()
    bank = combiner.banks[0]
    for index in range(combiner.slots):
        bank.entries.append(model.Entry(tile(index, index, 0), 0, 0, 10**6))
    for _ in range(model.HOLD_REFUSALS):
        assert bank.decide(model.Request(1, tile(50, 50, 0)), 0, 16) == (False, "slots full")
    assert bank.hold_row == 1 and not bank.hold_active
    assert bank.decide(model.Request(1, tile(50, 50, 0)), 0, 16) == (False, "slots full")
    assert bank.hold_active
    bank.entries.pop()
    assert bank.decide(model.Request(2, tile(51, 51, 0)), 0, 16) == (False, "held")
    assert bank.decide(model.Request(3, tile(1, 1, 0)), 0, 16) == (True, "merge")
    assert bank.decide(model.Request(1, tile(50, 50, 0)), 0, 16) == (True, "allocate")
    assert bank.hold_row is None


# RESPONSES

def test_credit_to_first_beat_is_nine_cycles():
    combiner = model.Combiner()
    combiner.credit[5] = False
    combiner.rows[5].credit_mode = "hold"
    run(combiner, {2: [(5, tile(8, 8, 3), 1)]}, 200)
    assert combiner.multicasts == []
    combiner.rows[5].credit_due = combiner.cycle
    credit = combiner.cycle
    run(combiner, {}, combiner.cycle + 40)
    assert combiner.multicasts[0][0] - credit == 9


def test_burst_figures():
    accepts, beats, _ = model.burst()
    assert accepts == 4.0
    assert beats == 1.0


def test_sustained_accepts_stay_under_one_per_cycle():
    rate, combiner = model.sustained(3000)
    assert rate <= 1.0
    assert combiner.accepts <= combiner.cycle + model.sustained_slack()


def test_fairness_review_case_is_bounded():
    for in_step in (True, False):
        waits, _ = model.fairness(in_step)
        assert len(waits) == 3 * model.ROWS
        assert model.fairness_violations(waits, model.refusal_cycles()) == []


# CHECKS ON BAD INPUT

def test_answer_check_flags_a_late_answer():
    good = [(10, 2, "request"), (16, 2, "answer"), (11, 2, "request"), (17, 2, "answer")]
    late = [(10, 2, "request"), (17, 2, "answer")]
    assert model.check_answers(good) == []
    assert model.check_answers(late) == ["row 2: answer in cycle 17 is not 6 cycles after a request"]


def test_fairness_check_flags_a_late_acceptance():
    refusal = model.refusal_cycles()
    on_time = (500, 4, 100, 600, 400)
    late = (900, 6, 100, 400 + refusal + 1, 400)
    assert model.fairness_violations([on_time, late], refusal) == [late]


# CASES FOR THE BENCH

def test_bench_limits_file_is_current():
    committed = (ROOT / "tests" / "cases" / "bench_limits.hex").read_text()
    assert committed == model.limits_text()
