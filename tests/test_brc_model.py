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
    combiner = run(model.Combiner(windows=[6, 5, 40, 255]), {4: [(0, tile(1, 1, 0), 0), (1, tile(1, 1, 2), 0)]}, 400)
    delays = sorted(cycle - 4 for cycle, _ in combiner.reads)
    assert delays == [6 + 6, 40 + 6]


def test_window_below_six_is_stored_as_six():
    combiner = model.Combiner(windows=[0, 5, 6, 7])
    assert combiner.windows == [6, 6, 6, 7]
    schedule = {4: [(bank, tile(1, 1, bank), 0) for bank in range(model.BANKS)]}
    run(combiner, schedule, 200)
    delays = sorted(cycle - 4 for cycle, _ in combiner.reads)
    assert delays == [6 + 6, 6 + 6, 6 + 6, 7 + 6]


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


def test_crossbar_turn_wins_over_the_pointer():
    # row 3 takes the turn and ends it alone; rows 5 and 12 then lose to row 7, and row 5, the
    # first waiting row after row 3, wins where the pointer at row 8 gives row 9
    schedule = {3: [(7, tile(1, 1, 2), 0)], 10: [(3, tile(2, 2, 2), 0), (8, tile(3, 3, 2), 0)],
                20: [(6, tile(4, 4, 2), 0)], 30: [(5, tile(5, 5, 2), 0), (7, tile(6, 6, 2), 0), (12, tile(7, 7, 2), 0)],
                37: [(9, tile(8, 8, 2), 0)]}
    combiner = run(model.Combiner(), schedule, 60)
    assert answers(combiner, 3) == [(10, "crossbar"), (17, "allocate")]
    assert answers(combiner, 5) == [(30, "crossbar"), (37, "allocate")]
    assert answers(combiner, 9)[0] == (37, "crossbar")


def test_turn_after_a_lapse_starts_after_its_last_row():
    # the turn lapses at row 13; rows 1, 9 and 15 lose, and row 15 takes the turn where the
    # pointer at row 6 gives row 9 and a search from row 0 would give row 1
    schedule = {3: [(4, tile(1, 1, 1), 0)], 10: [(5, tile(2, 2, 1), 0), (13, tile(3, 3, 1), 0)],
                25: [(1, tile(4, 4, 1), 0), (9, tile(8, 8, 1), 0), (14, tile(5, 5, 1), 0), (15, tile(6, 6, 1), 0)],
                27: [(5, tile(7, 7, 1), 0)]}
    combiner = run(model.Combiner(), schedule, 70)
    assert answers(combiner, 15) == [(25, "crossbar"), (32, "allocate")]
    assert answers(combiner, 1) == [(25, "crossbar"), (32, "crossbar"), (39, "allocate")]
    assert answers(combiner, 9) == [(25, "crossbar"), (32, "crossbar"), (39, "crossbar"), (46, "allocate")]


def test_crossbar_takes_rows_round_robin():
    schedule = {3: [(7, tile(1, 1, 2), 0)], 10: [(0, tile(2, 2, 2), 0), (5, tile(3, 3, 2), 0), (9, tile(4, 4, 2), 0)]}
    combiner = run(model.Combiner(), schedule, 40)
    assert answers(combiner, 9) == [(10, "allocate")]

    # after reset the last turn is row 0, so row 5 takes the turn ahead of row 0
    assert answers(combiner, 5) == [(10, "crossbar"), (17, "allocate")]
    assert answers(combiner, 0) == [(10, "crossbar"), (17, "crossbar"), (24, "allocate")]


def full_bank(combiner, bank_number=0):
    bank = combiner.banks[bank_number]
    for index in range(combiner.slots):
        bank.entries.append(model.Entry(tile(index, index, bank_number), 0, 0, 10**6))
    return bank


def test_hold_is_active_at_the_fourth_refusal():
    bank = full_bank(model.Combiner())
    for _ in range(model.HOLD_REFUSALS - 1):
        assert bank.decide(model.Request(1, tile(50, 50, 0)), 0, 16) == (False, "slots full")
    assert bank.hold_row == 1 and not bank.hold_active
    bank.entries.pop()
    assert bank.decide(model.Request(2, tile(51, 51, 0)), 0, 16) == (True, "allocate")
    assert bank.decide(model.Request(1, tile(50, 50, 0)), 0, 16) == (False, "slots full")
    assert bank.hold_active
    bank.entries.pop()
    assert bank.decide(model.Request(3, tile(52, 52, 0)), 0, 16) == (False, "held")
    assert bank.decide(model.Request(4, tile(1, 1, 0)), 0, 16) == (True, "merge")
    assert bank.decide(model.Request(1, tile(50, 50, 0)), 0, 16) == (True, "allocate")


def test_hold_passes_active_to_the_next_waiting_row():
    bank = full_bank(model.Combiner())
    for _ in range(model.HOLD_REFUSALS):
        bank.decide(model.Request(9, tile(50, 50, 0)), 0, 16)
    for row in (3, 12):
        assert bank.decide(model.Request(row, tile(60 + row, 60 + row, 0)), 0, 16) == (False, "held")
    bank.entries.pop()
    assert bank.decide(model.Request(9, tile(50, 50, 0)), 0, 16) == (True, "allocate")
    assert (bank.hold_row, bank.hold_active) == (12, True)
    bank.entries.pop()
    assert bank.decide(model.Request(3, tile(63, 63, 0)), 0, 16) == (False, "held")
    assert bank.decide(model.Request(12, tile(72, 72, 0)), 0, 16) == (True, "allocate")
    assert (bank.hold_row, bank.hold_active) == (3, True)
    bank.entries.pop()
    assert bank.decide(model.Request(3, tile(63, 63, 0)), 0, 16) == (True, "allocate")
    assert bank.hold_row is None and not bank.waiting


def test_crossbar_sees_the_hold_a_cycle_late():
    # row 9's fourth refusal makes the hold active in cycle 13; the crossbar still takes row 2 by
    # the pointer in that cycle, and row 9 over row 5 in the next
    combiner = model.Combiner()
    bank = full_bank(combiner)
    for _ in range(model.HOLD_REFUSALS - 1):
        bank.decide(model.Request(9, tile(50, 50, 0)), 0, 16)
    schedule = {10: [(9, tile(50, 50, 0), 0)], 13: [(2, tile(61, 61, 0), 0), (9, tile(62, 62, 0), 0)],
                14: [(5, tile(63, 63, 0), 0), (9, tile(64, 64, 0), 0)]}
    run(combiner, schedule, 13)
    assert (bank.hold_row, bank.hold_active) == (9, False)
    run(combiner, schedule, 30)
    assert answers(combiner, 9)[:3] == [(10, "slots full"), (13, "crossbar"), (14, "slots full")]
    assert answers(combiner, 2)[0] == (13, "held")
    assert answers(combiner, 5)[0] == (14, "crossbar")


# RELEASE 1.4 HOLD

def test_holder_wins_on_a_new_hold_one_cycle_after_the_crossbar_sees_it():
    # row 9's fourth refusal, presented in cycle 10, makes the hold active; the crossbar registers it
    # for cycle 14 but matches its tile only from cycle 15, so row 5 takes cycle 14 by the pointer
    combiner = model.Combiner(release="1.4")
    bank = full_bank(combiner)
    for _ in range(model.HOLD_REFUSALS - 1):
        bank.decide(model.Request(9, tile(50, 50, 0)), 0, 16)
    schedule = {10: [(9, tile(50, 50, 0), 0)], 14: [(5, tile(63, 63, 0), 0), (9, tile(50, 50, 0), 0)],
                15: [(5, tile(64, 64, 0), 0), (9, tile(50, 50, 0), 0)]}
    run(combiner, schedule, 30)
    assert (bank.hold_row, bank.hold_active) == (9, True)
    assert answers(combiner, 9)[:3] == [(10, "slots full"), (14, "crossbar"), (15, "slots full")]
    assert answers(combiner, 5)[0][0] == 14 and answers(combiner, 5)[0][1] != "crossbar"
    assert answers(combiner, 5)[1] == (15, "crossbar")


def test_issued_retry_counts_towards_the_hold():
    combiner = model.Combiner(release="1.4")
    bank = combiner.banks[0]
    bank.entries.append(model.Entry(tile(5, 5, 0), 0, 0, 0, {2: 0}, "issued"))
    for count in range(1, model.HOLD_REFUSALS + 1):
        assert bank.decide(model.Request(7, tile(5, 5, 0)), 0, 16) == (False, "issued")
        assert (bank.hold_row, bank.hold_refusals) == (7, count)
    assert bank.hold_active and bank.hold_tile == tile(5, 5, 0) and bank.waiting == {7}
    # the hold keeps only a way of set 5 and the last fetch slot for row 7
    assert bank.decide(model.Request(3, tile(6, 6, 0)), 0, 16) == (True, "allocate")
    assert bank.decide(model.Request(4, tile(9, 5, 0)), 0, 16) == (False, "held")
    bank.entries.clear()
    assert bank.decide(model.Request(3, tile(5, 5, 0)), 0, 16) == (False, "held")
    assert bank.decide(model.Request(7, tile(5, 5, 0)), 0, 16) == (True, "allocate")
    assert (bank.hold_row, bank.hold_active) == (3, False)


def test_hold_keeps_the_last_free_slot():
    combiner = model.Combiner(release="1.4")
    bank = full_bank(combiner)
    for _ in range(model.HOLD_REFUSALS):
        bank.decide(model.Request(9, tile(50, 50, 0)), 0, 16)
    bank.entries.pop()
    assert bank.decide(model.Request(3, tile(60, 60, 0)), 0, 16) == (False, "held")
    bank.entries.pop()
    assert bank.decide(model.Request(3, tile(60, 60, 0)), 0, 16) == (True, "allocate")
    assert bank.decide(model.Request(4, tile(61, 61, 0)), 0, 16) == (False, "held")
    # an acceptance of another tile leaves the hold with row 9
    bank.entries[0].mask[12] = 0
    assert bank.decide(model.Request(9, bank.entries[0].tile), 0, 16) == (True, "merge")
    assert (bank.hold_row, bank.hold_active) == (9, True)
    assert bank.decide(model.Request(9, tile(50, 50, 0)), 0, 16) == (True, "allocate")
    assert (bank.hold_row, bank.hold_active) == (4, False)


def test_hold_passes_recorded_and_waits_for_a_refusal():
    combiner = model.Combiner(release="1.4")
    bank = full_bank(combiner)
    for _ in range(model.HOLD_REFUSALS):
        bank.decide(model.Request(9, tile(50, 50, 0)), 0, 16)
    for row in (3, 12):
        assert bank.decide(model.Request(row, tile(60 + row, 60 + row, 0)), 0, 16) == (False, "held")
    bank.entries.pop()
    assert bank.decide(model.Request(9, tile(50, 50, 0)), 0, 16) == (True, "allocate")
    assert (bank.hold_row, bank.hold_active, bank.hold_refusals) == (12, False, model.HOLD_REFUSALS - 1)

    # row 12 already waits on tile 1: the passed hold stays as it is
    bank.entries[1].mask[12] = 1
    assert bank.decide(model.Request(12, tile(1, 1, 0)), 0, 16) == (False, "waiting")
    assert (bank.hold_row, bank.hold_active) == (12, False)
    assert bank.decide(model.Request(12, tile(72, 72, 0)), 0, 16) == (False, "slots full")
    assert (bank.hold_row, bank.hold_active, bank.hold_tile) == (12, True, tile(72, 72, 0))


def first_accept(combiner, row):
    return next((presented for presented, cause in model.outcomes(combiner, row) if cause in ("merge", "allocate")), None)


def test_rf2_row_retried_as_issued():
    old = model.starve_issued("1.3", cycles=3000)
    assert first_accept(old, 5) is None
    assert len(model.outcomes(old, 5)) > 400
    assert any(fault[1] == "refusal without a hold" for fault in model.hold_violations(old))

    new = model.starve_issued("1.4", cycles=3000)
    # the fourth issued retry, at cycle 82, makes row 5's hold active, and row 5 allocates the tile
    # itself once the live entry ends
    assert (82, 5, 0x100, "issued", 5, True) in model.hold_changes(new.banks[0])
    assert first_accept(new, 5) == 131
    assert model.hold_violations(new) == [] and model.hold_tile_violations(new) == []


def test_rf3_holder_presenting_every_cycle():
    old, victim = model.starve_holder("1.3", cycles=3000)
    assert {cause for _, cause in model.outcomes(old, 5)} == {"crossbar"}
    assert (0, 5) in {(bank, row) for bank, row, _ in model.turn_violations(old)}

    new, victim = model.starve_holder("1.4", cycles=3000)
    assert first_accept(new, 5) - 300 <= 4 * model.ROUND
    assert model.turn_violations(new) == [] and model.hold_tile_violations(new) == []


def test_rf3a_allocating_request_wins_against_the_turn():
    # row 1's hold is active from its refusal at cycle 45, its waiting tile follows from cycle 46, and
    # rows 3 and 5 join at cycle 52, so row 3 holds the turn against the allocating request from 59
    combiner, allocating = model.holder_waits("1.4", waiting_from=46, join=52)
    assert (45, 1, allocating, "slots full", 1, True) in model.hold_changes(combiner.banks[0])
    answers = [item for item in model.outcomes(combiner, 1, allocating) if item[0] >= 45 + 4]
    assert answers == [(52, "slots full"), (59, "slots full"), (66, "crossbar"), (73, "allocate")]
    assert model.outcomes(combiner, 3)[:3] == [(52, "crossbar"), (59, "crossbar"), (66, "held")]
    assert first_accept(combiner, 5) == 80
    assert model.hold_tile_violations(combiner) == [] and model.turn_violations(combiner) == []


def test_rf3a_waiting_tile_leaves_the_record_alone():
    combiner, allocating = model.holder_waits("1.4", others=())
    changes = model.hold_changes(combiner.banks[0])
    assert changes[0] == (24, 1, allocating, "slots full", 1, False)
    assert any(row == 1 and active for _, row, _, _, _, active in changes)
    assert model.hold_tile_violations(combiner) == []
    assert first_accept(combiner, 1) is not None


def test_bounds_on_random_traffic():
    for seed in (1, 2, 3, 4):
        combiner = model.random_traffic("1.4", seed)
        assert combiner.windows[:2] == [6, 255]
        assert sum(bank.contests for bank in combiner.banks) > 0
        assert model.turn_violations(combiner) == []
        assert model.hold_tile_violations(combiner) == []
        assert model.hold_violations(combiner) == []


def test_release_1_4_fairness_cases_are_bounded():
    for in_step in (True, False):
        waits, _ = model.fairness(in_step, "recorded", arbiter="alternate", cycles=7000)
        assert sum(1 for *_, latest in waits if latest is not None) > 200
        assert model.fairness_violations(waits) == []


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
    waits, _ = model.fairness(in_step=True)
    assert len(model.waits_of(waits)) == model.FAIRNESS_PER_ROW * model.ROWS
    assert model.fairness_violations(waits) == []
    assert max(wait for wait, _ in model.waits_of(waits)) < model.fairness_bound_cycles()


def test_review_case_starves_nine_rows_without_a_hold():
    assert len(model.starved_rows(hold="none")[0]) == 9
    assert model.starved_rows(hold="passing")[0] == []


def test_random_phases_are_bounded():
    for seed in (1, 2, 3):
        waits, _ = model.fairness(in_step=False, seed=seed)
        assert len(model.waits_of(waits)) == model.FAIRNESS_PER_ROW * model.ROWS
        assert any(latest is not None for *_, latest in waits)
        assert model.fairness_violations(waits) == []


def test_crossbar_case_serves_every_row():
    waits, _ = model.fairness(in_step=False, cycles=3000, phases=model.CROSSBAR_CASE)
    assert {row for _, row in model.waits_of(waits)} == set(model.CROSSBAR_CASE)
    assert model.fairness_violations(waits) == []


def test_fairness_bound_for_a_free_every_16_cycles():
    assert model.fairness_record_cycles() == 7 + 7 + 3 * 112
    assert model.fairness_bound_cycles() == 974


# CHECKS ON BAD INPUT

def test_answer_check_flags_a_late_answer():
    good = [(10, 2, "request"), (16, 2, "answer"), (11, 2, "request"), (17, 2, "answer")]
    late = [(10, 2, "request"), (17, 2, "answer")]
    assert model.check_answers(good) == []
    assert model.check_answers(late) == ["row 2: answer in cycle 17 is not 6 cycles after a request"]


def test_fairness_check_flags_a_late_acceptance():
    on_time = (4, 100, 600, 600)
    late = (6, 100, 601, 600)
    unserved = (7, 100, None, 600)
    pending = (8, 100, None, None)
    assert model.fairness_violations([on_time, late, unserved, pending]) == [late, unserved]


def test_fairness_check_fails_the_single_record():
    for mechanism in ("single", "none"):
        waits, _ = model.fairness(in_step=True, hold=mechanism)
        assert model.fairness_violations(waits) != []


def test_fairness_check_fails_the_pointer_alone():
    waits, _ = model.fairness(in_step=False, cycles=3000, phases=model.CROSSBAR_CASE, arbiter="pointer")
    assert 10 not in {row for _, row in model.waits_of(waits)}
    assert [row for row, *_ in model.fairness_violations(waits)] == [10]
    waits, _ = model.fairness(in_step=False, seed=1, arbiter="pointer")
    assert model.fairness_violations(waits) != []


def test_bound_checks_fail_release_1_3_on_random_traffic():
    combiner = model.random_traffic("1.3", 1)
    assert model.turn_violations(combiner) != []
    assert model.hold_tile_violations(combiner) != []
    assert model.hold_violations(combiner) != []


# CASES FOR THE BENCH

def test_bench_limits_file_is_current():
    committed = (ROOT / "tests" / "cases" / "bench_limits.hex").read_text()
    assert committed == model.limits_text()
    assert committed == model.limits_text("1.4")
    assert model.fairness_bound_cycles(hold="recorded") == 2762
