diff --git a/model/gen_cases.py b/model/gen_cases.py
index 496d53c..a79dce2 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,7 +11,7 @@ from pathlib import Path
 if __package__ in (None, ""):
     sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
-from model import wfa
+from model import repeat_bound, wfa
 
 CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
 
@@ -72,6 +72,16 @@ def letters_job(target, query, x, o, e):
     return Job(wfa.to_codes(target), wfa.to_codes(query), x, o, e)
 
 
+def drawn_repeat_jobs(seed, numbers):
+    """Return the random repeat jobs that model/repeat_bound.py draws from `seed` as draws `numbers`."""
+    rng = random.Random(seed)
+    drawn = {}
+    for number in range(max(numbers) + 1):
+        target, query, (x, o, e) = repeat_bound.repeat_job(rng)
+        drawn[number] = Job(target, query, x, o, e)
+    return [drawn[number] for number in numbers]
+
+
 # CASE SETS
 
 def directed_set():
@@ -189,6 +199,12 @@ def long_match_set():
     # each lane of that word
     for shift in (60, 61, 63):
         jobs.append(Job(identical, identical[shift:], 2, 0, 2))
+
+    # the tail stream at once in lanes 0 and 1 of the last launched word, with bit 1 of the
+    # injected window's query offset clear
+    short = random_bases(random.Random(3105), 400)
+    for shift in (60, 61):
+        jobs.append(Job(short, short[shift:], 2, 0, 2))
     return jobs
 
 
@@ -261,6 +277,20 @@ def review_set():
     # a held word streams after a launch and yields stage 5 to it
     repeat = "GGCA" * 65
     jobs.append(letters_job(repeat, (repeat[:36] + "A" + repeat[37:])[:232], 6, 0, 4))
+
+    # tail streams that start in stage 5 behind a launched word, from a first or a delayed
+    # window, and run to the sequence end in each lane with an odd and an even window count
+    jobs += drawn_repeat_jobs(7, [39, 49, 188, 193])
+    jobs += drawn_repeat_jobs(8, [188, 189, 203, 215, 259, 279])
+    jobs += drawn_repeat_jobs(9, [32, 156])
+
+    # a delayed window takes the tail stream with no window left, and the next cycle's tail
+    # start moves the generation on before its stage 8, so its write-back alone ends the word
+    jobs += drawn_repeat_jobs(21, [132])
+
+    # a tail stream whose lanes all stop in the window that started it, one cycle slower
+    # than release 1.1 and within the bound
+    jobs += drawn_repeat_jobs(8, [6])
     return jobs
 
 
diff --git a/model/tests/test_wfa.py b/model/tests/test_wfa.py
index 396fb6e..bec6893 100644
--- a/model/tests/test_wfa.py
+++ b/model/tests/test_wfa.py
@@ -2,7 +2,7 @@ import random
 
 import pytest
 
-from model import wfa
+from model import gen_cases, wfa
 
 INFINITY = float("inf")
 
@@ -644,10 +644,66 @@ def test_held_word_takes_only_its_own_slots():
     assert cost.cycles == wfa.cycle_bound(result, 4, 4, 2, cost.steps)
 
 
-@pytest.mark.xfail(strict=True, reason="a word that extends among a job's last launches loses slots after them")
 def test_repeat_with_late_extensions_meets_the_bound():
+    # a word that extends among the job's last launches streams from stage 5 at once
     target = wfa.to_codes(("CCGAC" * 47)[:231])
     query = target[6:192]
     result = wfa.align(target, query, 4, 4, 2)
     cost = wfa.engine_cycles(result, 4, 4, 2)
-    assert cost.cycles <= wfa.cycle_bound(result, 4, 4, 2, cost.steps)
+    assert cost.cycles == wfa.cycle_bound(result, 4, 4, 2, cost.steps) == 1941
+
+
+@pytest.mark.parametrize("seed, number, cycles", [(8, 279, 1761), (7, 49, 1880), (7, 188, 1832), (8, 188, 1960)])
+def test_tail_stream_starts_behind_the_last_launch(seed, number, cycles):
+    # A word of the last step (a delayed window in the last job) loads the stream in stage 5
+    # while later words still pass stage 4, and its next window follows the last launched word
+    # at once. In the second and third jobs the words before it load a stream with no window to
+    # fetch, one and two cycles earlier, and do not hold it up.
+    job = gen_cases.drawn_repeat_jobs(seed, [number])[0]
+    result = wfa.align(job.target, job.query, job.x, job.o, job.e)
+    cost = wfa.engine_cycles(result, job.x, job.o, job.e)
+    assert cost.cycles == cycles == wfa.cycle_bound(result, job.x, job.o, job.e, cost.steps)
+
+
+def test_tail_start_with_no_window_left_ends_its_word():
+    # Word 21 of step 31 loads the stream from its delayed window 2 with no window left, and
+    # word 22 loads it in the next cycle. Word 21 ends at that window's write-back although
+    # its generation is no longer the current one.
+    job = gen_cases.drawn_repeat_jobs(21, [132])[0]
+    result = wfa.align(job.target, job.query, job.x, job.o, job.e)
+    cost = wfa.engine_cycles(result, job.x, job.o, job.e)
+    assert (cost.cycles, cost.steps) == (1169, 32)
+    assert cost.cycles <= wfa.cycle_bound(result, job.x, job.o, job.e, cost.steps) == 1286
+
+
+def test_tail_stream_that_stops_in_its_start_window():
+    # Word 27 of the last step loads the stream from its first window with three lanes that
+    # end more than a window away, and all of them stop in that window. Release 1.1 took
+    # 1,842 cycles.
+    job = gen_cases.drawn_repeat_jobs(8, [6])[0]
+    result = wfa.align(job.target, job.query, job.x, job.o, job.e)
+    cost = wfa.engine_cycles(result, job.x, job.o, job.e)
+    assert cost.cycles == 1843
+    assert wfa.cycle_bound(result, job.x, job.o, job.e, cost.steps) == 1846
+
+
+KNOWN_MISSES = [(8, 209, 2223, 2220), (9, 47, 1875, 1872)]
+
+
+@pytest.mark.parametrize("seed, number, cycles, bound", KNOWN_MISSES)
+def test_known_misses_of_the_bound(seed, number, cycles, bound):
+    # word 28 of the last step holds the stream and stops in its first window, and word 29
+    # streams from its write-back, three slots behind the last launched word
+    job = gen_cases.drawn_repeat_jobs(seed, [number])[0]
+    result = wfa.align(job.target, job.query, job.x, job.o, job.e)
+    cost = wfa.engine_cycles(result, job.x, job.o, job.e)
+    assert (cost.cycles, wfa.cycle_bound(result, job.x, job.o, job.e, cost.steps)) == (cycles, bound)
+
+
+@pytest.mark.xfail(strict=True, reason="a tail stream whose lanes all stop in its start window costs slots that the bound does not count")
+@pytest.mark.parametrize("seed, number, cycles, bound", KNOWN_MISSES)
+def test_known_misses_meet_the_bound(seed, number, cycles, bound):
+    job = gen_cases.drawn_repeat_jobs(seed, [number])[0]
+    result = wfa.align(job.target, job.query, job.x, job.o, job.e)
+    cost = wfa.engine_cycles(result, job.x, job.o, job.e)
+    assert cost.cycles <= wfa.cycle_bound(result, job.x, job.o, job.e, cost.steps)
diff --git a/model/wfa.py b/model/wfa.py
index 805ad49..659e2f0 100644
--- a/model/wfa.py
+++ b/model/wfa.py
@@ -610,22 +610,29 @@ def engine_cycles(result, x, o, e):
             # a word moves out of the hold no earlier than the cycle after it entered
             loading = held
             held = None
-        fetched_first = stages[FETCH_STAGE]
+        tail = stages[FETCH_STAGE]
         if (
             loading is None and held is None and not streaming and not launching_before
-            and stages[FETCH_STAGE - 1] is None and fetched_first is not None and fetched_first.kind == "launch"
+            and tail is not None and tail.kind in ("launch", "delay")
         ):
-            first = fetched_first.word * LANES
-            valid = [value is not None for value in steps[fetched_first.step]["M"][first:first + LANES]]
-            if any(valid):
-                # launching has stopped, so the word streams from its first window
-                _, limits = lanes(fetched_first.step, fetched_first.word)
-                stream = (fetched_first.step, fetched_first.word)
-                fetched_first.kind = "stream"
-                fetching = Slot("stream", fetched_first.step, fetched_first.word, 2)
-                next_window = 3
-                alive = valid
-                left = [max(limit - 2, 0) if a else 0 for a, limit in zip(alive, limits)]
+            windows, limits = lanes(tail.step, tail.word)
+            if tail.kind == "launch":
+                first = tail.word * LANES
+                taking = [value is not None for value in steps[tail.step]["M"][first:first + LANES]]
+            else:
+                taking = [count >= tail.window for count in windows]
+            if any(taking):
+                # launching has stopped, so the word streams from the window in stage 5
+                stream = (tail.step, tail.word)
+                tail.kind = "stream"
+                alive = taking
+                if tail.window == 1 and stages[FETCH_STAGE - 1] is None:
+                    fetching = Slot("stream", tail.step, tail.word, 2)
+                    next_window = 3
+                else:
+                    # stage 4 is taken or the window was delayed, so the next window waits for a free slot
+                    next_window = tail.window + 1
+                left = [max(limit - next_window + 1, 0) if a else 0 for a, limit in zip(alive, limits)]
         if loading is not None:
             loaded_step, loaded_word, fetched = loading
             windows, limits = lanes(loaded_step, loaded_word)
