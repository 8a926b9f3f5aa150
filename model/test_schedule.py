import pytest

from model import schedule

LIMIT = 26000


def test_two_lanes_within_limit():
    events = schedule.symbol_timeline(2)
    assert events["iteration slots"] == 19
    assert events["input waits"] == 0
    assert events["symbol cycles"] < LIMIT


def test_one_lane():
    events = schedule.symbol_timeline(1)
    assert events["iteration slots"] == 34
    assert events["symbol cycles"] > LIMIT


def test_table_check_rejects_a_bad_table():
    table = schedule.iteration_table(2)
    schedule.check_table(table, 2)
    table[1][3], table[1][4] = table[1][4], table[1][3]
    with pytest.raises(AssertionError):
        schedule.check_table(table, 2)
