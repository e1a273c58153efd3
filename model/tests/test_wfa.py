import random

import pytest

from model import gen_cases, repeat_bound, wfa

INFINITY = float("inf")


def banded_gotoh(target, query, x, o, e):
    """Lowest gap-affine cost over paths whose diagonals all stay in the band."""
    tlen = len(target)
    qlen = len(query)
    best = [[INFINITY] * (qlen + 1) for _ in range(tlen + 1)]
    insertion = [[INFINITY] * (qlen + 1) for _ in range(tlen + 1)]
    deletion = [[INFINITY] * (qlen + 1) for _ in range(tlen + 1)]
    best[0][0] = 0
    for h in range(tlen + 1):
        for v in range(qlen + 1):
            if (h, v) == (0, 0) or not wfa.BAND_LOW <= h - v <= wfa.BAND_HIGH:
                continue
            if h > 0:
                insertion[h][v] = min(best[h - 1][v] + o + e, insertion[h - 1][v] + e)
            if v > 0:
                deletion[h][v] = min(best[h][v - 1] + o + e, deletion[h][v - 1] + e)
            diagonal = INFINITY
            if h > 0 and v > 0:
                diagonal = best[h - 1][v - 1] + (0 if target[h - 1] == query[v - 1] else x)
            best[h][v] = min(diagonal, insertion[h][v], deletion[h][v])
    return best[tlen][qlen]


def mutate(rng, bases, rate):
    result = []
    for base in bases:
        roll = rng.random()
        if roll < rate / 3:
            result.append((base + rng.randrange(1, 4)) % 4)
        elif roll < 2 * rate / 3:
            result.append(base)
            result.append(rng.randrange(4))
        elif roll >= rate:
            result.append(base)
    return result or [rng.randrange(4)]


def random_bases(rng, length):
    return [rng.randrange(4) for _ in range(length)]


def check_replay(result, target, query, x, o, e):
    score, _ = wfa.replay(result.codes, target, query, x, o, e)
    assert score == 2 * result.tend


def random_jobs(seed, count, shortest, longest, penalties=None):
    rng = random.Random(seed)
    jobs = []
    for _ in range(count):
        x, o, e = penalties or rng.choice(wfa.LEGAL_PENALTIES)
        target = random_bases(rng, rng.randint(shortest, longest))
        if rng.random() < 0.25:
            query = random_bases(rng, rng.randint(shortest, longest))
        else:
            query = mutate(rng, target, rng.choice([0.05, 0.15, 0.3]))
        jobs.append((target, query, x, o, e))
    return jobs


# SCORE AGAINST DYNAMIC PROGRAMMING

@pytest.mark.parametrize("penalties", wfa.LEGAL_PENALTIES)
def test_score_matches_gotoh_short(penalties):
    seed = wfa.LEGAL_PENALTIES.index(penalties)
    for target, query, x, o, e in random_jobs(seed, 20, 1, 40, penalties):
        result = wfa.align(target, query, x, o, e)
        expected = banded_gotoh(target, query, x, o, e)
        assert result.status == wfa.STATUS_GOOD
        assert 2 * result.tend == expected
        check_replay(result, target, query, x, o, e)


def test_score_matches_gotoh_at_band_edge():
    rng = random.Random(100)
    for _ in range(12):
        x, o, e = rng.choice(wfa.LEGAL_PENALTIES)
        qlen = rng.randint(10, 40)
        target = random_bases(rng, qlen + rng.randint(50, 63))
        query = mutate(rng, target[rng.randint(0, 70):], 0.1)[:qlen]
        if rng.random() < 0.5:
            target, query = query, target
        result = wfa.align(target, query, x, o, e)
        expected = banded_gotoh(target, query, x, o, e)
        if result.status == wfa.STATUS_OUT_OF_BAND:
            assert not wfa.BAND_LOW <= len(target) - len(query) <= wfa.BAND_HIGH
        elif expected > 2 * wfa.LAST_STEP:
            assert result.status == wfa.STATUS_STEP_LIMIT
        else:
            assert result.status == wfa.STATUS_GOOD
            assert 2 * result.tend == expected
            check_replay(result, target, query, x, o, e)


def test_step_limit_against_gotoh():
    rng = random.Random(7)
    target = random_bases(rng, 300)
    query = random_bases(rng, 290)
    result = wfa.align(target, query, 6, 4, 2)
    assert banded_gotoh(target, query, 6, 4, 2) > 2 * wfa.LAST_STEP
    assert result.status == wfa.STATUS_STEP_LIMIT


# WAVEFRONT RULES

def test_every_offset_within_the_sequences():
    for target, query, x, o, e in random_jobs(20, 30, 1, 60):
        result = wfa.align(target, query, x, o, e)
        for step in result.steps:
            for j in range(wfa.BAND_WIDTH):
                k = j + wfa.BAND_LOW
                for name in "MID":
                    h = step[name][j]
                    if h is not None:
                        assert 0 <= h <= len(target)
                        assert 0 <= h - k <= len(query)
                assert step["windows"][j] >= 1
                if step["M"][j] is None:
                    assert step["origins"][j] & 0x3 == 0
                    assert step["windows"][j] == 1
                if step["I"][j] is None:
                    assert step["origins"][j] & wfa.ORIGIN_I_EXTEND == 0
                if step["D"][j] is None:
                    assert step["origins"][j] & wfa.ORIGIN_D_EXTEND == 0


def test_step_zero_holds_only_the_start():
    target = wfa.to_codes("ACGTAC")
    query = wfa.to_codes("ACGAAC")
    step = wfa.align(target, query, 4, 4, 2).steps[0]
    start = wfa.band_index(0)
    assert step["M"][start] == 3
    assert step["origins"][start] == wfa.ORIGIN_START
    assert [h for j, h in enumerate(step["M"]) if j != start] == [None] * 127
    assert step["I"] == [None] * 128
    assert step["D"] == [None] * 128


def test_mismatch_wins_a_tie_with_gaps():
    # x=4 costs two steps, and so do an insertion and a deletion with o=0, e=2
    result = wfa.align(wfa.to_codes("A"), wfa.to_codes("C"), 4, 0, 2)
    assert result.tend == 2
    assert result.transcript == "X"


def test_gaps_beat_a_dear_mismatch():
    result = wfa.align(wfa.to_codes("A"), wfa.to_codes("C"), 6, 0, 2)
    assert result.tend == 2
    assert sorted(result.transcript) == ["D", "I"]
    check_replay(result, wfa.to_codes("A"), wfa.to_codes("C"), 6, 0, 2)


def test_length_one_jobs():
    for x, o, e in wfa.LEGAL_PENALTIES:
        for target, query in (("A", "A"), ("G", "T"), ("C", "CCC"), ("TTA", "T")):
            target = wfa.to_codes(target)
            query = wfa.to_codes(query)
            result = wfa.align(target, query, x, o, e)
            assert result.status == wfa.STATUS_GOOD
            assert 2 * result.tend == banded_gotoh(target, query, x, o, e)
            check_replay(result, target, query, x, o, e)


def test_band_edges():
    for tlen, qlen, status in ((64, 1, 0), (1, 65, 0), (65, 1, 1), (1, 66, 1)):
        result = wfa.align([0] * tlen, [0] * qlen, 2, 0, 2)
        assert result.status == status
        if status == wfa.STATUS_GOOD:
            assert result.tend == abs(tlen - qlen)
            check_replay(result, [0] * tlen, [0] * qlen, 2, 0, 2)
        else:
            assert result.steps == []
            assert result.codes == []


# DESIGN REVIEW CASES

R1_CASES = {
    "R1a": ("CGATT", "CGT", 8),
    "R1b": ("ACGTTACGTAGGT", "ACGTACGTAGT", 12),
    "R1c": ("AACTAGCG", "ACTGCG", 12),
    "R1d": ("ATGTTGG", "TTTG", 14),
}


@pytest.mark.parametrize("name", sorted(R1_CASES))
def test_review_r1_replay(name):
    target, query, score = R1_CASES[name]
    target = wfa.to_codes(target)
    query = wfa.to_codes(query)
    result = wfa.align(target, query, 4, 4, 2)
    assert result.status == wfa.STATUS_GOOD
    assert 2 * result.tend == score
    assert wfa.replay(result.codes, target, query, 4, 4, 2)[0] == score


def test_review_r1_transcripts_differ():
    transcripts = {}
    for name, (target, query, _) in R1_CASES.items():
        transcripts[name] = wfa.align(wfa.to_codes(target), wfa.to_codes(query), 4, 4, 2).transcript
    assert transcripts["R1a"] == "EI"
    assert transcripts["R1b"] == "II"
    assert transcripts["R1a"] != transcripts["R1b"]
    assert transcripts["R1c"] != transcripts["R1d"]


def test_review_r1_needs_the_extend_code():
    target = wfa.to_codes("CGATT")
    query = wfa.to_codes("CGT")
    two_opens = [wfa.CODE_INSERTION, wfa.CODE_INSERTION]
    assert wfa.replay(two_opens, target, query, 4, 4, 2) == (12, "2=1I1=1I")


def test_review_r2_identical_4096():
    bases = random_bases(random.Random(2), 4096)
    result = wfa.align(bases, list(bases), 4, 4, 2)
    assert result.status == wfa.STATUS_GOOD
    assert result.tend == 0
    assert result.codes == []
    assert result.steps[0]["M"][wfa.band_index(0)] == 4096
    assert result.steps[0]["windows"][wfa.band_index(0)] == 128
    cost = wfa.engine_cycles(result, 4, 4, 2)
    assert (cost.cycles, cost.steps) == (202, 2)
    # the stream runs to the sequence end, so nothing is fetched ahead
    assert wfa.cycle_bound(result, 4, 4, 2, steps=2) == cost.cycles == 2 * 32 + 127 + 11


def test_review_r3_out_of_order_end():
    target = wfa.to_codes("GTC" + "G" * 600)
    query = wfa.to_codes("GAGA" + "G" * 596)
    result = wfa.align(target, query, 6, 2, 4)
    assert result.status == wfa.STATUS_GOOD
    assert result.kend == 3
    assert result.tend == 13
    assert wfa.replay(result.codes, target, query, 6, 2, 4)[0] == 26

    # step 13 lands at h=7 and runs 596 bases, step 14 would reach the end unextended
    end = wfa.band_index(3)
    assert result.steps[13]["windows"][end] == 19


def test_review_r3_later_step_also_ends():
    target = wfa.to_codes("GTC" + "G" * 600)
    query = wfa.to_codes("GAGA" + "G" * 596)
    result = wfa.align(target, query, 6, 2, 4)
    _, doe, _ = wfa.step_distances(6, 2, 4)
    end = wfa.band_index(3)
    before_extension = result.steps[14 - doe]["M"][end - 1] + 1
    assert before_extension == 603


def test_review_r5_extra_windows():
    bases = random_bases(random.Random(5), 4096)
    query = list(bases)
    query[2048] ^= 1
    result = wfa.align(bases, query, 4, 4, 2)
    assert result.tend == 2
    assert result.steps[0]["windows"][wfa.band_index(0)] == 65
    assert result.steps[2]["windows"][wfa.band_index(0)] == 64
    cost = wfa.engine_cycles(result, 4, 4, 2)
    assert (cost.cycles, cost.steps) == (273, 4)
    assert cost.cycles <= wfa.cycle_bound(result, 4, 4, 2, steps=4)
    # step 0 stops on the mismatch, step 2 runs to the end
    assert wfa.cycle_bound(result, 4, 4, 2, steps=3) == 3 * 32 + 127 + wfa.FETCH_AHEAD + 11


# STATUS CODES

def test_step_255_is_the_last_good_end():
    result = wfa.align([0] * 255, [1] * 255, 2, 0, 2)
    assert result.status == wfa.STATUS_GOOD
    assert result.tend == 255
    assert result.transcript == "X" * 255
    check_replay(result, [0] * 255, [1] * 255, 2, 0, 2)


def test_step_limit():
    result = wfa.align([0] * 256, [1] * 256, 2, 0, 2)
    assert result.status == wfa.STATUS_STEP_LIMIT
    assert result.tend == 255
    assert len(result.steps) == 256
    assert result.codes == []


def header_only_job(tag, tlen, qlen, x, o, e, reserved=0):
    return wfa.encode_job(tag, [0] * tlen, [0] * qlen, x, o, e, reserved)


MALFORMED = {
    "tlen zero": (0, 5, 4, 4, 2, 0),
    "qlen zero": (5, 0, 4, 4, 2, 0),
    "tlen 4097": (4097, 5, 4, 4, 2, 0),
    "qlen 4097": (5, 4097, 4, 4, 2, 0),
    "x zero": (5, 5, 0, 4, 2, 0),
    "x odd": (5, 5, 3, 4, 2, 0),
    "x eight": (5, 5, 8, 4, 2, 0),
    "o six": (5, 5, 4, 6, 0, 0),
    "o odd": (5, 5, 4, 1, 2, 0),
    "e zero": (5, 5, 4, 4, 0, 0),
    "e eight": (5, 5, 4, 0, 8, 0),
    "o plus e": (5, 5, 4, 4, 4, 0),
    "reserved 29": (5, 5, 4, 4, 2, 1 << 29),
    "reserved 47": (5, 5, 4, 4, 2, 1 << 47),
    "reserved 60": (5, 5, 4, 4, 2, 1 << 60),
    "reserved 255": (5, 5, 4, 4, 2, 1 << 255),
}


@pytest.mark.parametrize("name", sorted(MALFORMED))
def test_malformed_header(name):
    tlen, qlen, x, o, e, reserved = MALFORMED[name]
    follower = wfa.encode_job(0x55AA, wfa.to_codes("ACGT"), wfa.to_codes("ACGT"), 2, 0, 2)
    beats = header_only_job(7, tlen, qlen, x, o, e, reserved) + follower

    job, index = wfa.decode_job(beats)
    assert job["malformed"]
    result = wfa.run_job(job)
    assert result.status == wfa.STATUS_MALFORMED
    assert wfa.encode_result(job["tag"], result) == [7 | 3 << 16]

    # sequence beats are taken whenever both lengths are legal
    expected_beats = 1
    if 1 <= tlen <= 4096 and 1 <= qlen <= 4096:
        expected_beats += 2
    assert index == expected_beats
    next_job, _ = wfa.decode_job(beats, index)
    assert next_job["tag"] == 0x55AA and not next_job["malformed"]


def test_malformed_before_out_of_band():
    beats = wfa.encode_job(8, [0] * 80, [0] * 10, 4, 4, 4)
    job, _ = wfa.decode_job(beats)
    assert wfa.run_job(job).status == wfa.STATUS_MALFORMED


def test_band_edges_at_full_length():
    bases = random_bases(random.Random(64), 4096)
    for target, query in ((bases, bases[63:]), (bases[64:], bases)):
        result = wfa.align(target, query, 2, 0, 2)
        assert result.status == wfa.STATUS_GOOD
        assert result.tend == abs(len(target) - len(query))
        check_replay(result, target, query, 2, 0, 2)


def test_window_size_sixteen():
    bases = random_bases(random.Random(16), 100)
    result = wfa.align(bases, list(bases), 4, 4, 2, window_bases=16)
    assert result.steps[0]["windows"][wfa.band_index(0)] == 7


def test_out_of_band_result_word():
    result = wfa.align([0] * 70, [0] * 3, 4, 4, 2)
    assert result.status == wfa.STATUS_OUT_OF_BAND
    assert wfa.encode_result(9, result) == [9 | 1 << 16 | 67 << 30]
    result = wfa.align([0] * 3, [0] * 200, 4, 4, 2)
    assert wfa.encode_result(9, result) == [9 | 1 << 16 | (-197 & 0xFF) << 30]


def test_step_limit_result_word():
    result = wfa.align([0] * 256, [1] * 256, 2, 0, 2)
    assert wfa.encode_result(3, result) == [3 | 2 << 16 | 255 << 22]


# FORMATS

def test_job_round_trip():
    rng = random.Random(11)
    for length_pair in ((1, 1), (127, 128), (129, 300), (4096, 4033)):
        target = random_bases(rng, length_pair[0])
        query = random_bases(rng, length_pair[1])
        beats = wfa.encode_job(0xBEEF, target, query, 6, 2, 4)
        assert len(beats) == 1 + -(-len(target) // 128) + -(-len(query) // 128)
        assert all(0 <= beat < 1 << 256 for beat in beats)
        job, index = wfa.decode_job(beats)
        assert index == len(beats)
        assert (job["tag"], job["x"], job["o"], job["e"]) == (0xBEEF, 6, 2, 4)
        assert job["target"] == target and job["query"] == query
        assert not job["malformed"]


def test_job_header_layout():
    header = wfa.encode_job(0x1234, [0] * 5, [0] * 7, 4, 2, 2)[0]
    assert header == 0x1234 | 5 << 16 | 7 << 32 | 4 << 48 | 2 << 52 | 2 << 56


def test_sequence_packing():
    beats = wfa.encode_job(0, wfa.to_codes("ACTG"), wfa.to_codes("G" * 129), 2, 0, 2)
    assert beats[1] == 0b11100100
    assert beats[2] == (1 << 256) - 1
    assert beats[3] == 0b11


def test_result_round_trip():
    for target, query, x, o, e in random_jobs(12, 40, 1, 200):
        result = wfa.align(target, query, x, o, e)
        words = wfa.encode_result(0x0F0F, result, engine=2)
        assert all(0 <= word < 1 << 64 for word in words)
        decoded, index = wfa.decode_result(words)
        assert index == len(words) == 1 + -(-len(result.codes) // 32)
        assert decoded["codes"] == result.codes
        assert decoded["tend"] == result.tend
        assert decoded["kend"] & 0xFF == result.kend & 0xFF
        assert (decoded["tag"], decoded["engine"], decoded["status"]) == (0x0F0F, 2, result.status)


def test_result_code_order():
    result = wfa.align(wfa.to_codes("CGATT"), wfa.to_codes("CGT"), 4, 4, 2)
    words = wfa.encode_result(1, result)
    assert words[0] == 1 | 4 << 22 | 2 << 30 | 2 << 38
    assert words[1] == wfa.CODE_EXTEND | wfa.CODE_INSERTION << 2


def test_negative_end_diagonal_field():
    result = wfa.align(wfa.to_codes("ACG"), wfa.to_codes("ACGTT"), 4, 4, 2)
    header = wfa.encode_result(0, result)[0]
    assert (header >> 30) & 0xFF == 0xFE


# REPLAY

def test_replay_rejects_illegal_transcripts():
    target = wfa.to_codes("ACGT")
    query = wfa.to_codes("ACGT")
    with pytest.raises(wfa.TranscriptError):
        wfa.replay([wfa.CODE_EXTEND], target, wfa.to_codes("ACG"), 4, 4, 2)
    with pytest.raises(wfa.TranscriptError):
        wfa.replay([wfa.CODE_MISMATCH], target, query, 4, 4, 2)
    with pytest.raises(wfa.TranscriptError):
        wfa.replay([wfa.CODE_INSERTION], target, query, 4, 4, 2)


def test_replay_cigar():
    target = wfa.to_codes("ACGTTACGTAGGT")
    query = wfa.to_codes("ACGTACGTAGT")
    result = wfa.align(target, query, 4, 4, 2)
    assert wfa.replay(result.codes, target, query, 4, 4, 2) == (12, "4=1I6=1I1=")


# CYCLE MODEL

def test_window_count():
    runs = (0, 31, 32, 33, 63, 64)
    assert [wfa.window_count(run, 4096) for run in runs] == [1, 1, 2, 2, 2, 3]
    assert [wfa.window_count(run, run) for run in runs] == [1, 1, 1, 2, 2, 2]
    assert wfa.window_count(0, 0) == 1
    assert wfa.window_count(4096, 4096) == 128


def test_window_count_stops_at_the_nearer_end():
    target = wfa.to_codes("ACGT" * 16)
    query = target[:40]
    result = wfa.align(target, query, 4, 4, 2)
    assert result.steps[0]["windows"][wfa.band_index(0)] == 2
    assert wfa.align(target[:32], query[:32], 4, 4, 2).steps[0]["windows"][wfa.band_index(0)] == 1


def test_later_steps():
    bases = wfa.to_codes("ACGTTGCA")
    result = wfa.align(bases, list(bases), 4, 4, 2)
    assert result.tend == 0
    assert len(result.steps) == 1
    assert len(result.later_steps) == wfa.STEPS_PAST_END
    limit = wfa.align([0] * 256, [1] * 256, 2, 0, 2)
    assert limit.later_steps == []
    last = wfa.align([0] * 253, [1] * 253, 2, 0, 2)
    assert last.tend == 253
    assert len(last.later_steps) == 2


def test_jobs_without_extensions_cost_32_a_step_and_11():
    jobs = random_jobs(31, 40, 1, 31)
    jobs.append(([0] * 255, [1] * 255, 2, 0, 2))
    jobs.append(([0] * 256, [1] * 256, 2, 0, 2))
    for target, query, x, o, e in jobs:
        result = wfa.align(target, query, x, o, e)
        cost = wfa.engine_cycles(result, x, o, e)
        assert wfa.extra_windows(result) == 0
        assert cost.cycles == 32 * cost.steps + 11
        assert cost.pauses == 0
        assert result.tend + 1 <= cost.steps <= min(result.tend + 5, 256)


def test_late_end_word_launches_one_more_step():
    # kend = 60 sits in word 31, whose write-back comes after the step's last launch
    result = wfa.align([0] * 61, [0], 2, 0, 2)
    assert (result.tend, result.kend) == (60, 60)
    assert wfa.engine_cycles(result, 2, 0, 2).steps == 62


def test_extensions_never_cost_less():
    for target, query, x, o, e in random_jobs(32, 30, 20, 400):
        result = wfa.align(target, query, x, o, e)
        if result.status != wfa.STATUS_GOOD:
            continue
        cost = wfa.engine_cycles(result, x, o, e)
        assert cost.cycles >= 32 * cost.steps + 11


def test_jobs_no_engine_runs_cost_nothing():
    out_of_band = wfa.align([0] * 70, [0] * 3, 4, 4, 2)
    malformed = wfa.align([0] * 5, [0] * 5, 3, 4, 2)
    assert wfa.engine_cycles(out_of_band, 4, 4, 2) == wfa.EngineCost(0, 0, 0)
    assert wfa.engine_cycles(malformed, 3, 4, 2) == wfa.EngineCost(0, 0, 0)


def test_extra_windows_take_every_lane():
    result = wfa.Alignment(wfa.STATUS_GOOD)
    windows = [1] * 128
    windows[0:4] = [3, 1, 2, 1]
    windows[4:8] = [1, 1, 1, 5]
    result.steps = [{"windows": windows}, {"windows": [1] * 128}]
    assert wfa.extra_windows(result) == 2 + 1 + 4


def test_command_line(capsys):
    assert wfa.main(["CGATT", "CGT"]) == 0
    output = capsys.readouterr().out
    assert "cigar       2=2I1=" in output
    assert "transcript  EI" in output
    assert "pauses      0" in output


# ENGINE PORTS

def test_offset_word():
    assert wfa.offset_word(None) == 0x8000
    assert wfa.offset_word(4096) == 0x1000


def test_load_beats():
    target = wfa.to_codes("G" * 65)
    query = wfa.to_codes("ACTG")
    beats = wfa.load_beats(0x42, target, query, 4, 4, 2)
    assert beats[0] == 0x42 | 65 << 16 | 4 << 32 | 4 << 48 | 4 << 52 | 2 << 56
    assert beats[1:] == [(1 << 128) - 1, 0b11, 0b11100100]


def test_origin_beats():
    result = wfa.align(wfa.to_codes("CGATT"), wfa.to_codes("CGT"), 4, 4, 2)
    beats = wfa.origin_beats(result)
    assert len(beats) == 32 * (result.tend + 1)
    assert beats[16] == wfa.ORIGIN_START
    assert sum(1 for beat in beats if beat) > 1


def test_done_word():
    result = wfa.align(wfa.to_codes("CGATT"), wfa.to_codes("CGT"), 6, 2, 4)
    word = wfa.encode_done_word(5, result, 6, 2, 4)
    assert word == 5 | result.tend << 20 | 2 << 28 | 3 << 36 | 3 << 39 | 2 << 42
    limit = wfa.align([0] * 256, [1] * 256, 2, 0, 2)
    assert wfa.encode_done_word(6, limit, 2, 0, 2) == 6 | 2 << 16 | 255 << 20 | 1 << 36 | 1 << 39 | 1 << 42


def test_window_limit():
    assert [wfa.window_limit(remaining) for remaining in (0, 1, 32, 33, 4096)] == [1, 1, 1, 2, 128]
    result = wfa.align([0] * 100, [0] * 40 + [1] * 60, 4, 4, 2)
    assert result.steps[0]["windows"][wfa.band_index(0)] == 2
    assert result.steps[0]["limits"][wfa.band_index(0)] == 4


def test_fetched_ahead():
    # a stream that runs to its sequence end holds nothing past its last window
    assert wfa.fetched_ahead([10, 1, 1, 1], [10, 40, 40, 40]) == 0
    # a lane that stops on a mismatch is seen seven slots later, or at its end
    assert wfa.fetched_ahead([10, 1, 1, 1], [40, 40, 40, 40]) == wfa.FETCH_AHEAD
    assert wfa.fetched_ahead([10, 1, 1, 1], [13, 40, 40, 40]) == 3
    # lanes stopping in their first window are known before the stream
    assert wfa.fetched_ahead([1, 1, 1, 1], [40, 40, 40, 40]) == 0
    # an earlier stop still holds slots if it is seen after the last window
    assert wfa.fetched_ahead([10, 8, 1, 1], [10, 40, 40, 40]) == 8 + wfa.FETCH_AHEAD - 10
    assert wfa.fetched_ahead([10, 2, 1, 1], [10, 40, 40, 40]) == 0


def test_bound_without_extensions_is_the_rule():
    for target, query, x, o, e in random_jobs(33, 20, 1, 31):
        result = wfa.align(target, query, x, o, e)
        cost = wfa.engine_cycles(result, x, o, e)
        assert wfa.cycle_bound(result, x, o, e) == cost.cycles == 32 * cost.steps + 11


def test_bound_counts_each_further_pass_of_a_word():
    result = wfa.Alignment(wfa.STATUS_GOOD)
    windows = [1] * 128
    limits = [40] * 128
    windows[0:4] = [3, 1, 2, 1]
    limits[0:4] = [3, 40, 40, 40]
    windows[4:8] = [1, 1, 1, 5]
    limits[4:8] = [40, 40, 40, 5]
    result.steps = [{"windows": windows, "limits": limits}]
    # the word's pass count is its longest lane, and lane 2 is seen late
    assert wfa.cycle_bound(result, 4, 4, 2, steps=1) == 32 + 2 + (2 + wfa.FETCH_AHEAD - 3) + 4 + 11


def test_jobs_no_engine_runs_have_no_bound():
    assert wfa.cycle_bound(wfa.align([0] * 70, [0] * 3, 4, 4, 2), 4, 4, 2) == 0


def test_long_runs_meet_the_bound():
    rng = random.Random(40)
    for length, mismatch in ((1024, 700), (4096, 2048), (2048, None), (300, 299), (100, 40)):
        target = random_bases(rng, length)
        query = list(target)
        if mismatch is not None:
            query[mismatch] ^= 1
        result = wfa.align(target, query, 4, 4, 2)
        cost = wfa.engine_cycles(result, 4, 4, 2)
        assert cost.cycles <= wfa.cycle_bound(result, 4, 4, 2, cost.steps)


def test_two_window_words_take_the_delay_line():
    # a run of 40 bases ends in the second window, which the delay line fetches in a bubble
    target = random_bases(random.Random(41), 200)
    query = list(target)
    query[40] ^= 1
    result = wfa.align(target, query, 4, 4, 2)
    assert result.steps[0]["windows"][wfa.band_index(0)] == 2
    cost = wfa.engine_cycles(result, 4, 4, 2)
    assert cost.cycles == 32 * cost.steps + 11 + wfa.extra_windows(result)


def test_held_word_takes_only_its_own_slots():
    # neighbouring words of a repeat extend together: one streams, one waits in the hold and
    # a third takes the delay line, and every cycle without a launch carries a window
    target = wfa.to_codes(("GAGT" * 38)[:150])
    query = target[:26] + wfa.to_codes("C") + target[26:127]
    result = wfa.align(target, query, 4, 4, 2)
    cost = wfa.engine_cycles(result, 4, 4, 2)
    launched = (result.steps + result.later_steps)[:cost.steps]
    passes = sum(
        max(step["windows"][word * wfa.LANES:(word + 1) * wfa.LANES]) - 1
        for step in launched
        for word in range(wfa.WORDS)
    )
    assert cost.cycles == 32 * cost.steps + 11 + passes
    assert cost.cycles == wfa.cycle_bound(result, 4, 4, 2, cost.steps)


def test_repeat_with_late_extensions_meets_the_bound():
    # a word that extends among the job's last launches streams from stage 5 at once
    target = wfa.to_codes(("CCGAC" * 47)[:231])
    query = target[6:192]
    result = wfa.align(target, query, 4, 4, 2)
    cost = wfa.engine_cycles(result, 4, 4, 2)
    assert cost.cycles == wfa.cycle_bound(result, 4, 4, 2, cost.steps) == 1941


@pytest.mark.parametrize("seed, number, cycles", [(8, 279, 1761), (7, 49, 1880), (7, 188, 1832), (8, 188, 1960)])
def test_tail_stream_starts_behind_the_last_launch(seed, number, cycles):
    # A word of the last step (a delayed window in the last job) loads the stream in stage 5
    # while later words still pass stage 4, and its next window follows the last launched word
    # at once. In the second and third jobs the words before it load a stream with no window to
    # fetch, one and two cycles earlier, and do not hold it up.
    job = gen_cases.drawn_repeat_jobs(seed, [number])[0]
    result = wfa.align(job.target, job.query, job.x, job.o, job.e)
    cost = wfa.engine_cycles(result, job.x, job.o, job.e)
    assert cost.cycles == cycles == wfa.cycle_bound(result, job.x, job.o, job.e, cost.steps)


def test_tail_start_with_no_window_left_ends_its_word():
    # Word 21 of step 31 loads the stream from its delayed window 2 with no window left, and
    # word 22 loads it in the next cycle. Word 21 ends at that window's write-back although
    # its generation is no longer the current one.
    job = gen_cases.drawn_repeat_jobs(21, [132])[0]
    result = wfa.align(job.target, job.query, job.x, job.o, job.e)
    cost = wfa.engine_cycles(result, job.x, job.o, job.e)
    assert (cost.cycles, cost.steps) == (1169, 32)
    assert cost.cycles <= wfa.cycle_bound(result, job.x, job.o, job.e, cost.steps) == 1286


def repeat_cost(seed, number, tail_rule="two sets"):
    job = gen_cases.drawn_repeat_jobs(seed, [number])[0]
    result = wfa.align(job.target, job.query, job.x, job.o, job.e)
    cost = wfa.engine_cycles(result, job.x, job.o, job.e, tail_rule)
    return cost, wfa.cycle_bound(result, job.x, job.o, job.e, cost.steps)


def test_tail_stream_that_stops_in_its_start_window():
    # Word 27 of the last step loads set 0 from its first window with three lanes that end
    # more than a window away, and all of them stop in that window. Release 1.1 takes the
    # same 1,842 cycles.
    cost, bound = repeat_cost(8, 6)
    assert (cost.cycles, bound) == (1842, 1846)
    assert repeat_cost(8, 6, "release 1.1")[0].cycles == 1842


@pytest.mark.parametrize("seed, number, cycles, before", [(8, 209, 2220, 2223), (9, 47, 1872, 1875)])
def test_second_set_streams_while_the_first_stops(seed, number, cycles, before):
    # Word 28 of the last step takes set 0 and stops in its first window. Word 29 passes
    # stage 5 while set 0 still has windows left, takes set 1 and fetches in the cycle in
    # which stage 8 stops set 0, right behind the last launched word. With one set it
    # streamed from its write-back three slots later, over the bound.
    cost, bound = repeat_cost(seed, number)
    assert cost.cycles == cycles == bound
    assert repeat_cost(seed, number, "release 1.1")[0].cycles == before


def test_both_sets_taken():
    # A third word of the last step reaches stage 5 while both sets have windows left, so it
    # streams from its write-back.
    cost, bound = repeat_cost(8, 175)
    assert (cost.cycles, bound) == (2998, 3178)
    assert repeat_cost(8, 175, "release 1.1")[0].cycles == 3002


def test_tail_start_into_set_one_beside_a_start():
    # A write-back starts set 0 in the cycle in which a launched word's first window sits in
    # stage 5. That word takes set 1 in the same cycle. Refused there, it streamed from its
    # own write-back and took 1,098 cycles, one over the bound.
    cost, bound = repeat_cost(72, 16)
    assert (cost.cycles, bound) == (1097, 1097)
    assert repeat_cost(72, 16, "release 1.1")[0].cycles == 1098


def test_unknown_tail_rule():
    result = wfa.align(wfa.to_codes("ACGT"), wfa.to_codes("ACGT"), 4, 4, 2)
    with pytest.raises(ValueError):
        wfa.engine_cycles(result, 4, 4, 2, tail_rule="release 1.2")


# seed, job, cycles, bound, cycles under release 1.1
KNOWN_MISSES = [
    (16, 134, 2273, 2272, 2276),
    (17, 64, 2280, 2279, 2283),
    (23, 85, 2247, 2245, 2245),
    (24, 193, 2417, 2415, 2415),
    (30, 166, 2826, 2825, 2829),
    (32, 68, 2136, 2135, 2139),
]


@pytest.mark.parametrize("seed, number, cycles, bound, before", KNOWN_MISSES)
def test_known_misses_of_the_bound(seed, number, cycles, bound, before):
    # In each, a word whose lanes all stop in their first window holds a stream set and
    # fetches ahead of a word that extends, or pushes it to the hold
    cost, own_bound = repeat_cost(seed, number)
    assert (cost.cycles, own_bound) == (cycles, bound)
    assert repeat_cost(seed, number, "release 1.1")[0].cycles == before


@pytest.mark.xfail(strict=True, reason="a set whose lanes all stop in its start window can take slots that the bound does not count")
@pytest.mark.parametrize("seed, number, cycles, bound, before", KNOWN_MISSES)
def test_known_misses_meet_the_bound(seed, number, cycles, bound, before):
    cost, own_bound = repeat_cost(seed, number)
    assert cost.cycles <= own_bound


# seed, job, cycles, cycles under release 1.1
KNOWN_SLOWER = [(9, 256, 1931, 1927), (22, 284, 2254, 2249), (28, 214, 1160, 1157)]


@pytest.mark.parametrize("seed, number, cycles, before", KNOWN_SLOWER)
def test_known_slower_jobs(seed, number, cycles, before):
    # slower than release 1.1, within the bound
    cost, bound = repeat_cost(seed, number)
    assert (cost.cycles, repeat_cost(seed, number, "release 1.1")[0].cycles) == (cycles, before)
    assert cost.cycles <= bound


@pytest.mark.xfail(strict=True, reason="a speculative tail stream can take slots that release 1.1 gave a word that extends")
@pytest.mark.parametrize("seed, number, cycles, before", KNOWN_SLOWER)
def test_known_slower_jobs_keep_release_1_1_cycles(seed, number, cycles, before):
    assert repeat_cost(seed, number)[0].cycles <= before


# name, kend, tend, cycles, launched steps, bound, cycles under release 1.1
FIXED_LOWCOMPLEXITY = [("C run", -60, 183, 5969, 184, 5965, 5969), ("TGT repeat", -58, 62, 2252, 63, 2249, 2250)]


def fixed_cost(name, tail_rule="two sets"):
    _, target, query, (x, o, e) = next(job for job in repeat_bound.FIXED_JOBS if job[0] == name)
    target = wfa.to_codes(target)
    query = wfa.to_codes(query)
    result = wfa.align(target, query, x, o, e)
    cost = wfa.engine_cycles(result, x, o, e, tail_rule)
    return target, query, result, cost, wfa.cycle_bound(result, x, o, e, cost.steps)


@pytest.mark.parametrize("name, kend, tend, cycles, steps, bound, before", FIXED_LOWCOMPLEXITY)
def test_wide_lowcomplexity_jobs(name, kend, tend, cycles, steps, bound, before):
    # both of the draw's kind, ending near diagonal -60 with M valid across the band
    target, query, result, cost, own_bound = fixed_cost(name)
    assert repeat_bound.wide_lowcomplexity(target, query, result)
    assert (result.status, result.kend, result.tend) == (wfa.STATUS_GOOD, kend, tend)
    assert (cost.cycles, cost.steps, own_bound) == (cycles, steps, bound)
    assert fixed_cost(name, "release 1.1")[3].cycles == before


@pytest.mark.xfail(strict=True, reason="a set whose lanes all stop in its start window can take slots that the bound does not count")
@pytest.mark.parametrize("name, kend, tend, cycles, steps, bound, before", FIXED_LOWCOMPLEXITY)
def test_wide_lowcomplexity_jobs_meet_the_bound(name, kend, tend, cycles, steps, bound, before):
    _, _, _, cost, own_bound = fixed_cost(name)
    assert cost.cycles <= own_bound


@pytest.mark.xfail(strict=True, reason="a speculative tail stream can take slots that release 1.1 gave a word that extends")
def test_tgt_repeat_keeps_release_1_1_cycles():
    assert fixed_cost("TGT repeat")[3].cycles <= fixed_cost("TGT repeat", "release 1.1")[3].cycles


# seed, draw, cycles, bound, cycles under release 1.1
WORST_DRAWN_LOWCOMPLEXITY = [(119, 6474, 2157, 2153, 2156), (135, 425, 4253, 4249, 4252)]


@pytest.mark.parametrize("seed, number, cycles, bound, before", WORST_DRAWN_LOWCOMPLEXITY)
def test_worst_drawn_lowcomplexity_jobs(seed, number, cycles, bound, before):
    # both sets are taken when word 31 of the last step reaches stage 5, so it streams from its write-back
    (target, query, (x, o, e)), = repeat_bound.drawn_lowcomplexity_jobs(seed, [number])
    result = wfa.align(target, query, x, o, e)
    assert repeat_bound.wide_lowcomplexity(target, query, result)
    cost = wfa.engine_cycles(result, x, o, e)
    assert (cost.cycles, wfa.cycle_bound(result, x, o, e, cost.steps)) == (cycles, bound)
    assert wfa.engine_cycles(result, x, o, e, "release 1.1").cycles == before
