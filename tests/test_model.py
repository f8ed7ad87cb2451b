import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from sga_model import (  # noqa: E402
    COUNT_MAX,
    ERROR_FLAG,
    RESYNC_FLAG,
    Event,
    SgaModel,
    descriptor_word,
    histogram_bin,
)

CASES = sorted((ROOT / "tests" / "cases").glob("*.case"))
BACK_TO_BACK = {
    "coalesce_b",
    "directed_histogram",
    "directed_resync_fold",
    "directed_saturate_bursts",
    "directed_saturate_lost",
    "directed_saturation_flag",
    "workload",
}


def make_model(age_limit=None, num_banks=4):
    model = SgaModel(num_banks)
    if age_limit is not None:
        assert model.write(0x3000, age_limit)
    return model


def send(model, flow, seqs, lane=0, flags=0):
    for seq in seqs:
        model.descriptor(lane, descriptor_word(flow, seq % 65536, flags))


def flow_count(model, flow):
    return model.read(4 * flow)


def word(bursts, lost):
    return (bursts << 20) | lost


def burst_bin(model, index):
    return model.read(0x2000 + 4 * index)


def run_bin(model, index):
    return model.read(0x2080 + 4 * index)


def late(model, bank):
    return model.read(0x3010 + 4 * bank)


# worked cases

def test_age_out_restarts_at_declaration():
    model = make_model(8)
    send(model, 5, range(1, 10))
    send(model, 5, range(11, 17))
    send(model, 5, [18, 19])
    assert model.events == []
    assert model.flows[5].age == 8

    send(model, 5, [20])
    assert model.events == [Event(5, 1, 9)]
    assert (model.flows[5].head, model.flows[5].run, model.flows[5].ranges) == (17, 6, [(1, 3)])

    send(model, 5, [17])
    assert (model.flows[5].head, model.flows[5].run, model.flows[5].ranges) == (21, 10, [])
    assert model.events == [Event(5, 1, 9)]
    assert flow_count(model, 5) == word(1, 1)
    assert [late(model, bank) for bank in range(4)] == [0, 0, 0, 0]


def test_jump_declares_then_replays():
    model = make_model(30)
    send(model, 12, [99])
    send(model, 12, range(330, 355))
    assert model.flows[12].ranges == [(230, 25)]

    send(model, 12, [355])
    assert model.events == [Event(12, 230, 1)]
    assert (model.flows[12].head, model.flows[12].run) == (356, 26)

    send(model, 12, range(357, 388))
    assert model.events[1] == Event(12, 1, 26)
    assert flow_count(model, 12) == word(2, 231)
    assert burst_bin(model, 31) == 1 and burst_bin(model, 1) == 1
    assert run_bin(model, 1) == 1 and run_bin(model, 18) == 1


def test_jump_closes_one_gap_per_update():
    model = make_model(20)
    send(model, 33, [99])
    send(model, 33, range(101, 111))
    send(model, 33, [400])
    assert model.events == [Event(33, 1, 1), Event(33, 289, 10)]
    assert (model.flows[33].head, model.flows[33].run, model.flows[33].ranges) == (401, 1, [])
    assert flow_count(model, 33) == word(2, 290)


def test_long_outage_is_one_burst():
    model = make_model()
    send(model, 3, [999, 41000])
    send(model, 11, [100, 101 + 32768])
    send(model, 7, [65000, 65001 + 40000])
    assert model.events == [Event(3, 40000, 1), Event(11, 32768, 1), Event(7, 40000, 1)]
    assert flow_count(model, 3) == word(1, 40000)
    assert model.flows[7].head == (65001 + 40001) % 65536


def test_resync_restarts_without_loss():
    model = make_model()
    send(model, 7, [1000, 1001])
    send(model, 7, [998], flags=RESYNC_FLAG)
    assert (model.flows[7].head, model.flows[7].run) == (999, 1)
    send(model, 7, [999])
    send(model, 7, range(1000, 1030))
    assert model.events == []
    assert [late(model, bank) for bank in range(4)] == [0, 0, 0, 0]

    folded = make_model()
    folded.update(7, 1000, 2)
    folded.update(7, 998, 2, resync=True)
    assert (folded.flows[7].head, folded.flows[7].run) == (1000, 2)


def test_resync_discards_open_gaps():
    model = make_model()
    send(model, 80, range(100, 111))
    send(model, 80, [112, 113, 115])
    assert model.flows[80].ranges == [(1, 2), (4, 1)]
    send(model, 80, [5000], flags=RESYNC_FLAG)
    assert (model.flows[80].head, model.flows[80].ranges) == (5001, [])

    send(model, 81, range(700, 721))
    send(model, 81, [715], flags=RESYNC_FLAG)
    send(model, 81, range(716, 741))
    assert model.events == []
    assert late(model, 1) == 0


def test_overflow_declares_oldest_gap():
    model = make_model()
    send(model, 20, [99, 102, 104, 106, 108])
    assert model.flows[20].ranges == [(2, 1), (4, 1), (6, 1), (8, 1)]

    send(model, 20, [110])
    assert model.events == [Event(20, 2, 1)]
    assert (model.flows[20].head, model.flows[20].ranges, model.flows[20].age) == (103, [(1, 1), (3, 1), (5, 1), (7, 1)], 0)

    send(model, 20, [103, 105, 107, 109])
    assert (model.flows[20].head, model.flows[20].run, model.flows[20].ranges) == (111, 9, [])
    assert flow_count(model, 20) == word(1, 2)


def test_late_and_duplicate():
    model = make_model(4)
    send(model, 40, range(99, 105))
    send(model, 40, [104, 100])
    assert late(model, 0) == 2

    send(model, 40, [106, 107, 107, 108])
    assert model.flows[40].ranges == [(1, 3)]
    assert model.flows[40].age == 4
    send(model, 40, [109])
    assert model.events == [Event(40, 1, 6)]

    send(model, 40, [105])
    assert late(model, 0) == 3
    assert [late(model, bank) for bank in (1, 2, 3)] == [0, 0, 0]


def test_duplicate_in_list_counts_toward_age():
    model = make_model(4)
    send(model, 40, range(99, 105))
    send(model, 40, [106, 107, 108, 109])
    assert model.events == []


def test_late_window_edge():
    model = make_model()
    send(model, 41, range(1000, 1011))
    send(model, 41, [1011 - 256])
    assert late(model, 1) == 1
    assert model.events == []

    send(model, 41, [1011 - 257])
    assert model.events == [Event(41, 65279, 11)]
    assert late(model, 1) == 1


def test_late_part_of_range_is_trimmed():
    model = make_model()
    send(model, 8, range(100, 110))
    model.update(8, 105, 10)
    assert late(model, 0) == 5
    assert (model.flows[8].head, model.flows[8].run) == (115, 15)


def test_window_edge():
    model = make_model()
    send(model, 66, [2999, 3254])
    assert model.events == []
    assert model.flows[66].ranges == [(254, 1)]
    send(model, 66, [3255])
    assert model.events == [Event(66, 254, 1)]
    assert (model.flows[66].head, model.flows[66].run) == (3256, 2)

    send(model, 67, [3999, 4255])
    assert model.events[1] == Event(67, 255, 1)


@pytest.mark.parametrize("stored", range(5))
def test_jump_with_stored_ranges(stored):
    model = make_model()
    send(model, 60, [999])
    send(model, 60, [1002 + 2 * slot for slot in range(stored)])
    send(model, 60, [1400])
    if stored == 0:
        expected = [400]
    else:
        expected = [2] + [1] * (stored - 1) + [399 - 2 * stored]
    assert [event.burst for event in model.events] == expected
    assert all(event.run == 1 for event in model.events)
    assert (model.flows[60].head, model.flows[60].ranges) == (1401, [])


def test_jump_replay_fits_after_one_declaration():
    model = make_model()
    send(model, 68, [4999, 5100, 5300])
    assert model.events == [Event(68, 100, 1)]
    assert (model.flows[68].head, model.flows[68].ranges) == (5101, [(199, 1)])


@pytest.mark.parametrize("head", [100, 65500])
def test_jump_inside_the_oldest_gap_declares_only_below_the_range(head):
    coalesced = make_model(31)
    send(coalesced, 9, [head - 1, head + 254])
    coalesced.update(9, (head + 253) % 65536, 3)
    single = make_model(31)
    send(single, 9, [head - 1, head + 254, head + 253, head + 254, head + 255])
    for model in (coalesced, single):
        assert model.events == [Event(9, 253, 1)]
        assert flow_count(model, 9) == word(1, 253)
        assert (model.flows[9].head, model.flows[9].run) == ((head + 256) % 65536, 3)
        assert late(model, 1) == 0


def test_jump_inside_the_oldest_gap_merges_the_stored_ranges():
    coalesced = make_model(31)
    send(coalesced, 10, [299])
    send(coalesced, 10, list(range(500, 521)) + [540])
    single = make_model(31)
    send(single, 10, [299])
    send(single, 10, list(range(500, 521)) + [540])
    coalesced.update(10, 450, 106)
    send(single, 10, range(450, 556))
    for model in (coalesced, single):
        assert model.events == [Event(10, 150, 1)]
        assert (model.flows[10].head, model.flows[10].run, model.flows[10].ranges) == (556, 106, [])
        assert late(model, 2) == 0


def test_two_gaps_stay_two_bursts_in_a_jump():
    model = make_model(31)
    send(model, 65, range(1999, 2005))
    send(model, 65, range(2006, 2100))
    send(model, 65, range(2101, 2111))
    send(model, 65, [2305])
    assert model.events == [Event(65, 1, 6)]
    send(model, 65, [2700])
    assert model.events[1:] == [Event(65, 1, 94), Event(65, 194, 10), Event(65, 394, 1)]


# saturation

def test_lost_saturates():
    model = make_model()
    send(model, 300, [65280 * step for step in range(20)])
    assert len(model.events) == 19
    assert flow_count(model, 300) == word(19, (1 << 20) - 1)


def test_bursts_saturate():
    model = make_model(0)
    send(model, 77, [2 * step for step in range(4101)])
    assert len(model.events) == 4100
    assert flow_count(model, 77) == word(4095, 4100)
    assert burst_bin(model, 1) == 4100


def status(model):
    return model.read(0x3004)


def test_status_revision_and_flag_bits():
    model = make_model()
    assert status(model) == 0x2041
    model.saturated = True
    assert status(model) == 0x2043
    assert status(model) == 0x2041
    assert make_model(num_banks=2).read(0x3004) == 0x2021


def test_lost_at_its_limit_leaves_flag_clear():
    model = make_model()
    send(model, 300, [0])
    seq = 0
    for jump in [65279] * 16 + [4111]:
        seq += jump + 1
        send(model, 300, [seq])
    assert flow_count(model, 300) == word(17, (1 << 20) - 1)
    assert status(model) == 0x2041

    send(model, 300, [seq + 301])
    assert model.events[-1] == Event(300, 300, 1)
    assert flow_count(model, 300) == word(18, (1 << 20) - 1)
    assert status(model) == 0x2043
    assert status(model) == 0x2041


def test_lost_carry_sets_flag_on_a_partial_step():
    model = make_model()
    send(model, 301, [0, 1000])
    model.lost[301] = (1 << 20) - 100
    send(model, 301, [1300])
    assert model.events[-1].burst == 299
    assert flow_count(model, 301) == word(2, (1 << 20) - 1)
    assert status(model) == 0x2043


def test_bursts_at_their_limit_leave_flag_clear():
    model = make_model(0)
    send(model, 77, [2 * step for step in range(4096)])
    assert flow_count(model, 77) == word(4095, 4095)
    assert status(model) == 0x2041

    send(model, 77, [8192])
    assert flow_count(model, 77) == word(4095, 4096)
    assert status(model) == 0x2043
    assert status(model) == 0x2041


def test_flag_holds_until_read():
    model = make_model(0)
    send(model, 78, [2 * step for step in range(4097)])
    send(model, 79, [2 * step for step in range(20)])
    assert model.read(4 * 78) == word(4095, 4096)
    assert model.read(0x3000) == 0
    assert status(model) == 0x2043
    send(model, 79, [40, 42])
    assert status(model) == 0x2041


def test_flag_after_read_and_clear():
    model = make_model(0)
    send(model, 80, [2 * step for step in range(4097)])
    assert model.read(0x1000 + 4 * 80) == word(4095, 4096)
    send(model, 80, [8194])
    assert flow_count(model, 80) == word(1, 1)
    assert status(model) == 0x2043
    send(model, 80, [8198])
    assert status(model) == 0x2041


def test_reset_clears_flag():
    model = make_model(0)
    send(model, 81, [2 * step for step in range(4097)])
    model.reset()
    assert status(model) == 0x2041


def test_run_and_age_saturate():
    model = make_model(31)
    send(model, 90, range(0, 1100))
    assert model.flows[90].run == 1023
    send(model, 90, [1101 + step for step in range(60)])
    assert model.flows[90].age == 31
    assert model.events == []

    model.write(0x3000, 30)
    send(model, 90, [1161])
    assert model.events == [Event(90, 1, 1023)]


def test_global_counters_saturate():
    model = make_model()
    model.late_count[0] = COUNT_MAX - 1
    model.error_drops = COUNT_MAX - 1
    model.burst_hist[1] = COUNT_MAX - 1
    send(model, 4, [10, 11, 9, 8, 7])
    send(model, 4, [1, 2], flags=ERROR_FLAG)
    send(model, 4, [13, 14])
    assert late(model, 0) == COUNT_MAX
    assert model.read(0x3008) == COUNT_MAX
    model.write(0x3000, 0)
    send(model, 4, [16, 18])
    assert burst_bin(model, 1) == COUNT_MAX


# histograms

@pytest.mark.parametrize("value, expected", [
    (0, 0), (1, 1), (15, 15), (16, 16), (19, 16), (20, 17), (31, 19), (32, 20),
    (63, 23), (64, 24), (223, 30), (224, 31), (1000, 31), (65279, 31),
])
def test_histogram_bin(value, expected):
    assert histogram_bin(value) == expected


def test_event_lands_in_both_histograms():
    model = make_model()
    send(model, 9, range(0, 64))
    send(model, 9, range(84, 101))
    assert model.events == [Event(9, 20, 64)]
    assert burst_bin(model, 17) == 1
    assert run_bin(model, 24) == 1
    assert sum(model.read(0x2000 + 4 * index) for index in range(64)) == 2


# registers

def test_read_and_clear():
    model = make_model(2)
    send(model, 200, [10, 12, 13, 14, 16, 17, 18, 19])
    assert model.events == [Event(200, 1, 1), Event(200, 1, 3)]

    assert model.read(0x1000 + 4 * 200) == word(2, 2)
    assert flow_count(model, 200) == 0
    assert model.read(0x2100 + 4 * 1) == 2
    assert burst_bin(model, 1) == 0
    assert model.read(0x2180 + 4 * 3) == 1
    assert run_bin(model, 3) == 0
    assert run_bin(model, 1) == 1

    send(model, 200, [21, 22, 23])
    assert flow_count(model, 200) == word(1, 1)
    assert burst_bin(model, 1) == 1


def test_register_map():
    model = make_model()
    assert model.read(0x3000) == 16
    assert model.read(0x3004) == 0x2041
    assert model.write(0x3000, 0xFFFFFFE5)
    assert model.read(0x3000) == 5

    send(model, 1, [0, 5])
    send(model, 1, range(6, 12))
    assert flow_count(model, 1) == word(1, 4)
    assert model.write(4 * 1, 0) is None
    assert model.write(0x3008, 0) is None
    assert flow_count(model, 1) == word(1, 4)

    assert model.read(0x3002) is None
    assert model.read(0x300C) is None
    assert model.read(0x2200) is None
    assert model.read(0x3020) is None
    assert model.read(0x4000) is None
    assert model.read(0x3000, size=1) is None
    assert model.write(0x3000, 3, size=0) is None
    assert model.read(0x3000) == 5


def test_two_banks():
    model = make_model(num_banks=2)
    assert model.read(0x3004) == 0x2021
    assert model.read(0x3018) is None
    send(model, 3, [10, 11, 10])
    send(model, 6, [10, 11, 10, 10])
    assert [late(model, 0), late(model, 1)] == [2, 1]


def test_error_descriptors_are_dropped():
    model = make_model()
    send(model, 50, range(200, 205))
    send(model, 50, [9000], flags=ERROR_FLAG)
    send(model, 50, [203], lane=1, flags=ERROR_FLAG | RESYNC_FLAG)
    send(model, 52, [777], lane=1, flags=ERROR_FLAG | 0x3C)
    send(model, 50, range(205, 210), flags=0x3C)
    assert model.read(0x3008) == 3
    assert not model.flows[52].valid
    assert (model.flows[50].head, model.events) == (210, [])

    send(model, 52, range(30, 40))
    assert model.events == []


def test_age_limit_zero():
    model = make_model(0)
    send(model, 91, [50, 52, 53, 55])
    assert model.events == [Event(91, 1, 1), Event(91, 1, 2)]


def test_sequence_wrap():
    model = make_model(8)
    order = list(range(1, 10)) + list(range(11, 17)) + [18, 19, 20, 17]
    send(model, 6, [65525 + seq for seq in order])
    assert model.events == [Event(6, 1, 9)]
    assert model.flows[6].head == (65525 + 21) % 65536


# coalesced ranges

def test_range_equals_its_descriptors():
    single = make_model()
    send(single, 30, [10, 11, 12, 14, 15, 13, 16])
    ranged = make_model()
    ranged.update(30, 10, 3)
    ranged.update(30, 14, 2)
    ranged.update(30, 13, 1)
    ranged.update(30, 16, 1)
    assert single.flows[30] == ranged.flows[30]


def test_duplicate_folded_with_head_is_not_late():
    single = make_model()
    send(single, 30, [20, 21, 22, 23, 25, 26, 24, 25])
    assert late(single, 2) == 1

    ranged = make_model()
    ranged.update(30, 20, 4)
    ranged.update(30, 25, 2)
    ranged.update(30, 24, 2)
    assert late(ranged, 2) == 0
    assert single.flows[30] == ranged.flows[30]


def test_coalescing_check_rejects_a_bad_case():
    case = gen_cases.CaseBuilder("bad", "duplicate that folds", gap=0)
    for seq in (20, 21, 22, 23, 25, 26):
        case.desc(0, 30, seq)
    case.desc(0, 30, 24, gap=40)
    case.desc(0, 30, 25)
    case.desc(0, 30, 27)
    text = case.finish()
    assert gen_cases.replay_case(gen_cases.parse_case(text)) == []
    assert gen_cases.coalescing_failures(text)


# committed cases

def test_parse_rejects_unknown_line():
    with pytest.raises(ValueError):
        gen_cases.parse_case("desc 0 0 1 2\n")


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case_replays(path):
    text = path.read_text()
    lines = text.splitlines()
    assert lines[0].startswith("# generated by model/gen_cases.py")
    items = gen_cases.parse_case(text)
    assert gen_cases.replay_case(items) == []

    last_drain = max(index for index, item in enumerate(items) if item[0] == "drain")
    final = {item[1] for item in items[last_drain:] if item[0] == "expect"}
    flows = {item[3] for item in items if item[0] == "desc"}
    assert {4 * flow for flow in flows} <= final
    assert {0x2000 + 4 * index for index in range(64)} <= final
    assert {0x3010, 0x3014, 0x3018, 0x301C, 0x3008} <= final
    assert all(item[0] == "expect" for item in items[last_drain + 1:])

    if path.stem not in BACK_TO_BACK and not path.stem.startswith("random"):
        assert all(item[2] >= 40 for item in items if item[0] == "desc")


def test_case_count_and_size():
    names = {path.stem for path in CASES}
    assert {"workload", "coalesce_a", "coalesce_b"} <= names
    assert len([name for name in names if name.startswith("random")]) >= 2
    descriptors = sum(path.read_text().count("\ndesc ") for path in CASES)
    assert descriptors < 60000


def test_coalesce_pair_agrees():
    first = (ROOT / "tests" / "cases" / "coalesce_a.case").read_text()
    second = (ROOT / "tests" / "cases" / "coalesce_b.case").read_text()
    assert gen_cases.expect_lines(first) == gen_cases.expect_lines(second)


def test_cases_are_up_to_date():
    cases = gen_cases.all_cases()
    committed = {path.stem: path.read_text() for path in CASES}
    assert committed == cases
