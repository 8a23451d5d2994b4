#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py : generates the testbench vectors from the reference model
# ==============================================================================
# Run from the project root: python3 model/gen_cases.py

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import unmix_model as model

ROOT        = os.path.dirname(HERE)
CASES       = os.path.join(ROOT, "tests", "cases")
COMMAND     = "python3 model/gen_cases.py"
SPECTRA_BASE = 0x1000
GRAM_BASE    = 0x2000
AREA_MAX     = (1 << 23) - 1
AREA_MIN     = -(1 << 23)

# ------------------------------------------------------------------------------
# Step codes of the event records
# ------------------------------------------------------------------------------
STEP_GRADIENT    = 1
STEP_ADD         = 2
STEP_DEPENDENT   = 3
STEP_LINE_SEARCH = 4
STEP_DROP        = 5
STEP_BACK        = 6

# ------------------------------------------------------------------------------
# Class bits of the event records
# ------------------------------------------------------------------------------
CLASS_CAP        = 1 << 24
CLASS_DEPENDENT  = 1 << 25
CLASS_ZERO_DEN   = 1 << 26
CLASS_TWO_AT_ONCE = 1 << 27
CLASS_INNER_CAP  = 1 << 28
CLASS_FIRST_DROP = 1 << 29


# ------------------------------------------------------------------------------
# Solver that records its steps
# ------------------------------------------------------------------------------
class TracedSolver(model.Solver):
    """Records every cost call of the model as a step, without changing it."""

    def solve(self, rhs):
        self.steps = []
        self.in_add = False
        self.last_s = []
        self.nonpositive = 0
        self.reciprocals = 0
        self.zero_denominators = 0
        self.pending_search = False
        self.searches = []
        original = model.reciprocal_step

        def counted(x, den):
            self.reciprocals += 1
            return original(x, den)

        model.reciprocal_step = counted
        try:
            result = super().solve(rhs)
        finally:
            model.reciprocal_step = original
        result["steps"] = self.steps
        result["searches"] = self.searches
        result["zero_denominators"] = self.zero_denominators
        result["inner_cap"] = bool(result["cap"] and any(v <= 0 for v in self.last_s))
        check = model.COST["start"] + sum(cost for _, _, _, cost in self.steps)
        check += result["active"] + model.COST["result"]
        assert check == result["cycles"], "step costs do not add up to the model's cycles"
        return result

    def record(self, kind, k, position, cost):
        self.steps.append((kind, k, position, cost))
        return cost

    def cost_gradient(self, k):
        return self.record(STEP_GRADIENT, k, 0, super().cost_gradient(k))

    def cost_add(self, k):
        self.in_add = True
        cost = super().cost_add(k)
        self.in_add = False
        return self.record(STEP_ADD, k, 0, cost)

    def cost_dependent(self, k):
        return self.record(STEP_DEPENDENT, k, 0, super().cost_dependent(k))

    def cost_back(self, k):
        # A back substitution inside an add belongs to the add. One after the
        # drops is recorded with the feasibility check that follows it.
        cost = super().cost_back(k)
        if not self.in_add:
            self.record(STEP_BACK, k, 0, cost + model.COST["feasible"])
        return cost

    def cost_line_search(self, k):
        # A denominator at or below zero skips the reciprocal, so the count of
        # nonpositive s less the reciprocals taken gives the zero denominators.
        self.nonpositive = sum(1 for v in self.last_s if v <= 0)
        self.reciprocals = 0
        self.pending_search = True
        after, written = self.written_positions()
        self.searches.append((after, [p for p in written if self.last_s[p] <= 0]))
        return self.record(STEP_LINE_SEARCH, k, 0, super().cost_line_search(k))

    def written_positions(self):
        # An add at k clears x[k] and must leave every position below k alone.
        # The last drop of a line search is the lowest, at p, and its moves
        # write p to k - 1.
        kind, k, _, _ = self.steps[-1]
        if kind == STEP_ADD:
            return "add", range(k)
        return "drop", range(self.steps[-2][2], k)

    def cost_drop(self, k, position):
        if self.pending_search:
            self.zero_denominators += self.nonpositive - self.reciprocals
            self.pending_search = False
        return self.record(STEP_DROP, k, position, super().cost_drop(k, position))

    def back_substitute(self, active, factor, z, r):
        s = super().back_substitute(active, factor, z, r)
        self.last_s = list(s)
        return s


# ------------------------------------------------------------------------------
# Solver with x and work held as registers
# ------------------------------------------------------------------------------
class RegisterSolver(model.Solver):
    """The model's solver with x and the work vector held as 40 entries each,
    written only by the engine's steps, so that stale entries carry over from
    step to step and from event to event. A fault can be set on the clear and
    move select of one x entry: "stuck" never writes it, "always" writes it
    with every clear and move."""

    def __init__(self, gram, dyes, tolerance, cap, registers, entry=None, fault=None):
        super().__init__(gram, dyes, tolerance, cap)
        self.x, self.work = registers
        self.entry = entry
        self.fault = fault
        self.written = set()
        self.stops = []
        self.clear_winner = True

    def selected(self, index, e):
        if e == self.entry and self.fault == "stuck":
            return False
        if e == self.entry and self.fault == "always":
            return True
        return e == index

    def clear(self, index):
        self.written.add(index)
        for e in range(model.MAX_DYES):
            if self.selected(index, e):
                self.x[e] = 0

    def move(self, index):
        self.written.add(index)
        value = self.x[index + 1]
        for e in range(model.MAX_DYES):
            if self.selected(index, e):
                self.x[e] = value

    def exposed(self):
        # Entries written by a clear or a move that a line search or the
        # result read before the next copy from work
        return set().union(*(written for _, written in self.stops))

    def solve(self, rhs):
        x, work = self.x, self.work
        active = []
        mask = [0] * model.MAX_DYES
        excluded = [0] * model.MAX_DYES
        factor = {}
        z, r = [], []
        iterations = 0
        flags = {"cap": 0, "dependent": 0}

        while True:
            if iterations >= self.cap:
                flags["cap"] = 1
                break
            k = len(active)

            # Gradient and entering dye
            best = None
            best_w = None
            for j in range(self.dyes):
                acc = rhs[j] << 22
                for pos in range(k):
                    acc -= self.g8[j][active[pos]] * x[pos]
                w = model.sat(model.rnd(acc, 22))
                if mask[j] or excluded[j]:
                    continue
                if w > self.tolerance and (best_w is None or w > best_w):
                    best, best_w = j, w
            if best is None:
                break
            t = best
            iterations += 1

            # New row into work, diagonal, z
            row = []
            for i in range(k):
                pairs = [(factor[active[i]][j], row[j]) for j in range(i)]
                row.append(self.dot_scale(self.g8[active[i]][t], pairs, r[i]))
            work[:k] = row
            d = self.dot_scale(self.g8[t][t], [(v, v) for v in row], None)
            if d <= model.DIAG_FLOOR:
                excluded[t] = 1
                flags["dependent"] = 1
                continue
            rd = model.rsqrt_diagonal(d)
            factor[t] = row + [model.sat(model.rnd(d * rd, 17))]
            z.append(self.dot_scale(rhs[t], list(zip(row, z)), rd))
            active.append(t)
            mask[t] = 1
            r.append(rd)
            self.clear(k)
            s = self.back_substitute(active, factor, z, r)
            work[:len(s)] = s

            # Line search, moves of x with each downdate frame
            while any(v <= 0 for v in s):
                self.stops.append((iterations, set(self.written)))
                if iterations >= self.cap:
                    flags["cap"] = 1
                    return self.finish(active, x[:len(active)], iterations, flags, 0, [])
                iterations += 1
                k = len(active)
                winner, alpha = None, None
                for pos in range(k):
                    if s[pos] > 0:
                        continue
                    den = x[pos] - s[pos]
                    a = 0 if den <= 0 else model.reciprocal_step(x[pos], den)
                    if alpha is None or a < alpha:
                        winner, alpha = pos, a
                for pos in range(k):
                    x[pos] = model.sat(x[pos] + model.rnd(alpha * model.sat(s[pos] - x[pos]), 23))
                if self.clear_winner:
                    x[winner] = 0
                drops = [pos for pos in range(k) if x[pos] <= 0]
                for pos in sorted(drops, reverse=True):
                    for j in range(pos, len(active) - 1):
                        self.move(j)
                    dye = active[pos]
                    self.downdate(active, factor, [0] * len(active), z, r, pos)
                    mask[dye] = 0
                s = self.back_substitute(active, factor, z, r)
                work[:len(s)] = s
            x[:] = work
            self.written.clear()

        return self.finish(active, x[:len(active)], iterations, flags, 0, [])


# ------------------------------------------------------------------------------
# Panels
# ------------------------------------------------------------------------------
def quantize(values):
    norm = math.sqrt(sum(v * v for v in values))
    return [min(32767, int(round(v / norm * 32768))) for v in values]


def make_panel(rng, dyes, broad=(), narrow=(0.6, 1.0)):
    """Nonnegative unit-norm spectra with distinct peaks, in Q1.15."""
    centers = rng.sample(range(model.CHANNELS), dyes)
    spectra = [[0] * model.MAX_DYES for _ in range(model.CHANNELS)]
    for j in range(dyes):
        width = rng.uniform(2.5, 3.5) if j in broad else rng.uniform(*narrow)
        second = rng.randrange(model.CHANNELS)
        second_height = rng.uniform(0.0, 0.3)
        second_width = rng.uniform(1.5, 4.0)
        values = []
        for c in range(model.CHANNELS):
            v = math.exp(-(c - centers[j]) ** 2 / (2 * width * width))
            v += second_height * math.exp(-(c - second) ** 2 / (2 * second_width * second_width))
            values.append(v)
        column = quantize(values)
        for c in range(model.CHANNELS):
            spectra[c][j] = column[c]
    return {"dyes": dyes, "spectra": spectra, "centers": centers, "broad": set(broad)}


def combine_dyes(panel, target, sources):
    """Replaces dye target by the normalized sum of the source dyes."""
    values = [sum(panel["spectra"][c][j] for j in sources) for c in range(model.CHANNELS)]
    column = quantize(values)
    for c in range(model.CHANNELS):
        panel["spectra"][c][target] = column[c]


def table_writes(rng, panel, pairs_from=0, rows_from=0):
    """APB writes of every table word that the panel size uses."""
    dyes = panel["dyes"]
    gram = model.gram_from_spectra(panel["spectra"], dyes)
    panel["gram"] = gram
    spectra_words = model.spectra_words(panel["spectra"])
    gram_words = model.gram_words(gram)
    pairs = model.ceil_div(dyes, 2)

    # The unused half of an odd panel's last pair gets nonzero data, so the
    # engine must mask dyes at and above the panel size rather than rely on zeros.
    garbage = (dyes % 2) == 1
    writes = []
    for p in range(pairs_from, pairs):
        for c in range(model.CHANNELS):
            word = spectra_words[p * model.CHANNELS + c]
            if garbage and p == pairs - 1:
                word |= rng.randrange(1, 1 << 15) << 16
            writes.append((SPECTRA_BASE + 4 * (p * model.CHANNELS + c), word))
    for i in range(rows_from, dyes):
        for h in range(pairs):
            word = gram_words[i * (model.MAX_DYES // 2) + h]
            if garbage and h == pairs - 1:
                word |= rng.randrange(1, 1 << 16) << 16
            writes.append((GRAM_BASE + 4 * (i * (model.MAX_DYES // 2) + h), word))
    return writes


# ------------------------------------------------------------------------------
# Events
# ------------------------------------------------------------------------------
def areas_from(panel, abundance, rng, noise):
    areas = []
    for c in range(model.CHANNELS):
        total = 8 * sum(panel["spectra"][c][j] / 32768 * a for j, a in abundance.items())
        total += rng.gauss(0, noise)
        areas.append(max(AREA_MIN, min(AREA_MAX, int(round(total)))))
    return areas


def random_areas(rng, panel, active, low, high, noise=30, pool=None):
    pool = list(range(panel["dyes"])) if pool is None else pool
    chosen = rng.sample(pool, min(active, len(pool)))
    return areas_from(panel, {j: rng.uniform(low, high) for j in chosen}, rng, noise)


def decoy_areas(rng, panel, active):
    """Neighbours of a broad dye large, the rest small, so the broad dye enters first."""
    dyes = panel["dyes"]
    decoy = rng.choice(sorted(panel["broad"]))
    plain = [j for j in range(dyes) if j not in panel["broad"]]
    plain.sort(key=lambda j: abs(panel["centers"][j] - panel["centers"][decoy]))
    near = plain[:rng.randint(2, 4)]
    rest = rng.sample(plain[len(near):], active - len(near))
    abundance = {j: rng.uniform(10000, 20000) for j in near}
    abundance.update({j: rng.uniform(2000, 8000) for j in rest})
    return areas_from(panel, abundance, rng, 30)


def cluster_areas(rng, panel, spectators):
    """A few dyes near zero, some of them negative, under large dyes that
    enter first, so that the few meet their line searches above the large ones."""
    dyes = rng.sample(range(panel["dyes"]), panel["dyes"])
    size = rng.randint(4, 8)
    abundance = {j: rng.uniform(-2000, 2000) for j in dyes[:size]}
    large = dyes[size:size + max(0, spectators)]
    abundance.update({j: rng.uniform(30000, 60000) for j in large})
    return areas_from(panel, abundance, rng, 30)


def solve(config, areas):
    panel = config["panel"]
    solver = TracedSolver(panel["gram"], panel["dyes"], config["tolerance"], config["cap"])
    rhs = model.project(panel["spectra"], areas, panel["dyes"])
    result = solver.solve(rhs)
    result["areas"] = list(areas)
    drops = [(k, p) for kind, k, p, _ in result["steps"] if kind == STEP_DROP]
    searches = [t for t in result["trace"] if t[0] == "line_search"]
    result["adds"] = sum(1 for s in result["steps"] if s[0] == STEP_ADD)
    result["drops"] = drops
    result["two_at_once"] = any(len(t[3]) >= 2 for t in searches)
    return result


def candidates_after_writes(result):
    """Line-search candidates among the x entries that an add cleared above,
    and among those that the moves of a drop wrote, just before the search."""
    cleared, moved = set(), set()
    for after, positions in result["searches"]:
        (cleared if after == "add" else moved).update(positions)
    return cleared, moved


def plain_event(result, active):
    return (result["adds"] == active and not result["drops"] and result["active"] == active
            and not result["cap"] and not result["dependent"])


def one_drop_event(result, first=False):
    if result["cap"] or result["dependent"] or result["active"] != 12 or result["adds"] != 13:
        return False
    if len(result["drops"]) != 1:
        return False
    return (not first) or result["drops"][0] == (13, 0)


def search(rng, config, build, accept, tries=4000):
    for _ in range(tries):
        areas = build(rng)
        result = solve(config, areas)
        if accept(result):
            return areas, result
    raise RuntimeError("no candidate found for a case of " + config["name"])


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------
class CaseFile:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.configs = []
        self.events = []

    def config(self, panel, tolerance, cap, writes):
        config = {"name": self.name, "panel": panel, "tolerance": tolerance, "cap": cap,
                  "writes": writes, "index": len(self.configs)}
        self.configs.append(config)
        return config

    def event(self, config, areas, result):
        self.events.append({"config": config["index"], "areas": areas, "result": result})

    def tags(self):
        # Consecutive tags differ, also cyclically and after the framing run's
        # partial-event tag (tag ^ 0x5A5A), because the bench replays the list.
        count = len(self.events)
        tags = []
        for n in range(count):
            while True:
                tag = self.rng.randrange(1 << 16)
                previous = tags[n - 1] if n else None
                if previous is not None and tag in (previous, previous ^ 0x5A5A):
                    continue
                if n == count - 1 and count > 1 and tags[0] in (tag, tag ^ 0x5A5A):
                    continue
                break
            tags.append(tag)
        return tags

    def class_word(self, result):
        word = result["active"] | (min(result["adds"], 255) << 8) | (len(result["drops"]) << 16)
        word |= CLASS_CAP if result["cap"] else 0
        word |= CLASS_DEPENDENT if result["dependent"] else 0
        word |= CLASS_ZERO_DEN if result["zero_denominators"] else 0
        word |= CLASS_TWO_AT_ONCE if result["two_at_once"] else 0
        word |= CLASS_INNER_CAP if result["inner_cap"] else 0
        word |= CLASS_FIRST_DROP if result["drops"] == [(13, 0)] else 0
        return word

    def write(self):
        records = []
        for config in self.configs:
            words = [config["panel"]["dyes"], config["tolerance"], config["cap"], len(config["writes"])]
            for address, data in config["writes"]:
                words += [address, data]
            records.append(words)
        for event, tag in zip(self.events, self.tags()):
            result = event["result"]
            steps = [(kind << 24) | (k << 8) | p for kind, k, p, _ in result["steps"]]
            words = [event["config"], tag, self.class_word(result), result["cycles"], len(steps)]
            for beat in model.ingress_beats(event["areas"]):
                words += [(beat >> (32 * j)) & 0xFFFFFFFF for j in range(3)]
            for beat in model.result_beats(result, tag):
                words += [(beat >> (32 * j)) & 0xFFFFFFFF for j in range(4)]
            words += steps
            records.append(words)
        header = [len(self.configs), len(self.events)]
        offset = len(header) + len(records)
        for words in records:
            header.append(offset)
            offset += len(words)
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// generated by %s from model/unmix_model.py, do not edit\n" % COMMAND)
            out.write("// %d configurations, %d events\n" % (len(self.configs), len(self.events)))
            for word in header + [w for r in records for w in r]:
                out.write("%08x\n" % word)
        print("%-12s %2d configurations %3d events %6d words" %
              (self.name, len(self.configs), len(self.events), offset))


# ------------------------------------------------------------------------------
# Workload and drops
# ------------------------------------------------------------------------------
def workload_panel():
    rng = random.Random(1001)
    panel = make_panel(rng, 40, broad=(36, 37, 38, 39))
    return panel, table_writes(rng, panel)


def busy_enough(result):
    # Back-to-back timing holds only while each solve outlasts the next projection.
    return result["cycles"] >= model.projection_cycles(40) + 240


def workload():
    cases = CaseFile("workload", 2001)
    panel, writes = workload_panel()
    config = cases.config(panel, 64, 100, writes)
    plain = lambda rng: random_areas(rng, panel, 12, 2000, 20000, pool=list(range(36)))
    decoy = lambda rng: decoy_areas(rng, panel, 12)
    for n in range(20):
        if n % 4 != 3:
            areas, result = search(cases.rng, config, plain, lambda r: plain_event(r, 12) and busy_enough(r))
        else:
            first = n in (7, 19)
            areas, result = search(cases.rng, config, decoy, lambda r: one_drop_event(r, first))
        cases.event(config, areas, result)
    dependent_segment(cases)
    two_drop_segment(cases)
    return cases


# ------------------------------------------------------------------------------
# Workload segments after the sustained one
# ------------------------------------------------------------------------------
# Each segment has a panel and a generator of its own and is loaded after the
# sustained segment drains, so the sustained events, their tags and their rate
# stay as they were. A segment's first event only starts its back-to-back timing.
def gaussian_column(center, width):
    return quantize([math.exp(-(c - center) ** 2 / (2 * width * width)) for c in range(model.CHANNELS)])


def positive_definite(gram, dyes):
    lower = [[0.0] * dyes for _ in range(dyes)]
    for i in range(dyes):
        for j in range(i + 1):
            total = gram[i][j] - sum(lower[i][m] * lower[j][m] for m in range(j))
            if i == j:
                if total <= 0:
                    return False
                lower[i][i] = math.sqrt(total)
            else:
                lower[i][j] = total / lower[j][j]
    return True


def copies_panel(rng):
    """Narrow dyes on channels 0 to 40, none within two channels of dye 20.
    Dyes 36 to 38 copy dyes 1, 4 and 7 with a bump of 300 to 500 in channel
    44, 45 or 46, which leaves their new diagonals under the floor. The
    reference of dye 20 dips below zero in those channels while the dye itself
    does not, so the second panel returned is the one that the events see."""
    spectra = [[0] * model.MAX_DYES for _ in range(model.CHANNELS)]
    middle = rng.randrange(8, 33)
    slots = [c for c in range(41) if abs(c - middle) > 2]
    narrow = [j for j in range(model.MAX_DYES) if j not in (20, 36, 37, 38)]
    centers = dict(zip(narrow, rng.sample(slots, len(narrow))))
    centers[20] = middle
    for j, center in centers.items():
        column = gaussian_column(center, rng.uniform(0.6, 1.0))
        for c in range(model.CHANNELS):
            spectra[c][j] = column[c]
    for copy, original, channel in ((36, 1, 44), (37, 4, 45), (38, 7, 46)):
        centers[copy] = centers[original]
        for c in range(model.CHANNELS):
            spectra[c][copy] = spectra[c][original]
        spectra[channel][copy] += rng.randint(300, 500)
    seen = {"dyes": model.MAX_DYES, "spectra": [list(row) for row in spectra]}
    for c in (44, 45, 46):
        spectra[c][20] = -rng.randint(3000, 4000)
    panel = {"dyes": model.MAX_DYES, "spectra": spectra, "centers": [centers[j] for j in range(model.MAX_DYES)]}
    return panel, seen


def dependent_segment(cases):
    """Events of twelve dyes at least three channels apart, with dyes 1, 4, 7
    and 20 among them and dye 20 the weakest, so it enters last. Only then does
    the residual in channels 44 to 46 lift the copies over the tolerance, and
    each is rejected as dependent at k = 12."""
    rng = random.Random(2012)
    panel, seen = copies_panel(rng)
    writes = table_writes(rng, panel)
    assert positive_definite(panel["gram"], panel["dyes"]), "Gram table of the copies panel is singular"
    config = cases.config(panel, 64, 100, writes)
    pool = [j for j in range(36) if j not in (1, 4, 7, 20)] + [39]

    def build(rng):
        while True:
            chosen = [1, 4, 7, 20] + rng.sample(pool, 8)
            centers = sorted(panel["centers"][j] for j in chosen)
            if min(b - a for a, b in zip(centers, centers[1:])) >= 3:
                break
        abundance = {j: rng.uniform(80000, 160000) for j in chosen}
        abundance[20] = rng.uniform(50000, 70000)
        return areas_from(seen, abundance, rng, 30)

    def accept(result):
        rejected = [step[1:] for step in result["trace"] if step[0] == "dependent"]
        return (result["active"] == 12 and result["adds"] == 12 and not result["drops"] and not result["cap"]
                and sorted(rejected) == [(12, 36), (12, 37), (12, 38)])

    for n in range(5):
        areas, result = search(rng, config, build, accept)
        cases.event(config, areas, result)


def broad_panel(rng):
    """Narrow dyes, with dyes 0 and 1 broad over channels 12 and 35, each
    under about twelve narrow dyes."""
    panel = make_panel(rng, model.MAX_DYES)
    for j, center in ((0, 12), (1, 35)):
        column = gaussian_column(center, 4.0)
        for c in range(model.CHANNELS):
            panel["spectra"][c][j] = column[c]
        panel["centers"][j] = center
    return panel


def two_drop_segment(cases):
    """Events of twelve narrow dyes under the broad ones, with small negative
    amounts of both broad dyes. The broad dyes enter early and fall below zero
    only with the 14th add, so both are dropped, the first at 14 active dyes.
    The second event adds dyes 0 and 1 first and drops them at position 0 of
    14 and of 13, the most costly path."""
    rng = random.Random(2013)
    panel = broad_panel(rng)
    config = cases.config(panel, 64, 100, table_writes(rng, panel))
    centers = panel["centers"]
    under = [j for j in range(2, model.MAX_DYES) if min(abs(centers[j] - 12), abs(centers[j] - 35)) <= 6]

    def build(rng):
        abundance = {j: rng.uniform(5000, 20000) for j in rng.sample(under, 12)}
        abundance.update({j: -rng.uniform(500, 2000) for j in (0, 1)})
        return areas_from(panel, abundance, rng, 30)

    def accept(result):
        return (result["active"] == 12 and result["adds"] == 14 and len(result["drops"]) == 2
                and result["drops"][0][0] == 14 and not result["dependent"] and not result["cap"])

    for n in range(5):
        if n == 1:
            areas, result = search(rng, config, build, lambda r: accept(r) and r["drops"] == [(14, 0), (13, 0)])
        else:
            areas, result = search(rng, config, build, accept)
        cases.event(config, areas, result)


def drops():
    cases = CaseFile("drops", 2002)
    panel, writes = workload_panel()
    config = cases.config(panel, 64, 100, writes)
    decoy = lambda rng: decoy_areas(rng, panel, 12)
    two_drops = lambda r: (len(r["drops"]) == 2 and not r["cap"] and busy_enough(r))
    long_rotation = lambda r: (any(k - p > 14 for k, p in r["drops"]) and not r["cap"] and not r["dependent"])
    wide = lambda rng: decoy_areas(rng, panel, rng.randint(16, 20))
    for n in range(10):
        if n >= 8:
            areas, result = search(cases.rng, config, wide, long_rotation)
            cases.event(config, areas, result)
            continue
        if n < 4:
            accept = lambda r: one_drop_event(r, True)
        elif n < 6:
            accept = lambda r: one_drop_event(r) and r["drops"][0][1] > 0 and busy_enough(r)
        else:
            accept = two_drops
        areas, result = search(cases.rng, config, decoy, accept)
        cases.event(config, areas, result)

    # Drops below position 4 at 30 or more active dyes
    # These events draw from a generator of their own, so the earlier events
    # and their tags stay as they were.
    extra = random.Random(2102)
    crowded = lambda rng: decoy_areas(rng, panel, rng.randint(30, 36))
    for low, high in ((0, 0), (1, 2)):
        accept = lambda r: (not r["cap"] and not r["dependent"]
                            and any(k >= 30 and low <= p <= high for k, p in r["drops"]))
        areas, result = search(extra, config, crowded, accept)
        cases.event(config, areas, result)

    # Candidates at positions 20 to 38 just after a clear or a move of x
    # Each position is sought after an add and after a drop, 28 to 35 first,
    # and skipped when an earlier event already covers it. No event of this
    # generator reaches a candidate at 38 after a drop within the tries.
    extra = random.Random(2103)
    covered = (set(), set())
    order = list(range(28, 36)) + list(range(36, 39)) + list(range(20, 28))
    for position in order:
        for after in (0, 1):
            if position in covered[after] or (position, after) == (38, 1):
                continue
            build = lambda rng: cluster_areas(rng, panel, position - rng.randint(0, 4))
            accept = lambda r: (not r["cap"] and not r["dependent"] and busy_enough(r)
                                and position in candidates_after_writes(r)[after])
            areas, result = search(extra, config, build, accept, tries=1500)
            cases.event(config, areas, result)
            for side, positions in zip(covered, candidates_after_writes(result)):
                side.update(positions)

    winner_clear_events(cases, config)
    return cases


# ------------------------------------------------------------------------------
# Winner left above zero by its move
# ------------------------------------------------------------------------------
def winner_clear_events(cases, config):
    """Adds events in which the move of a line search leaves the winner's x
    above 0, so that only the clear of the winner drops it. The rounded step
    leaves a residue only for x of about 10^6 b units, so the areas are those
    of decoy events scaled close to full range. The register solver with
    clear_winner false leaves the winner as the move left it."""
    panel = config["panel"]
    extra = random.Random(2111)
    loud = lambda rng: scaled(decoy_areas(rng, panel, rng.randint(6, 20)), rng.uniform(150, 400))

    def uncleared(result):
        if result["cap"] or result["dependent"] or not busy_enough(result):
            return False
        rhs = model.project(panel["spectra"], result["areas"], panel["dyes"])
        solver = register_solver(config, ([0] * model.MAX_DYES, [0] * model.MAX_DYES))
        solver.clear_winner = False
        return outcome(solver.solve(rhs)) != outcome(result)

    for _ in range(2):
        areas, result = search(extra, config, loud, uncleared, tries=3000)
        cases.event(config, areas, result)


# ------------------------------------------------------------------------------
# Tables, backpressure, resets, framing
# ------------------------------------------------------------------------------
def small_file(name, seed, dyes, tolerance, cap, count, active_range):
    cases = CaseFile(name, seed)
    panel = make_panel(cases.rng, dyes)
    config = cases.config(panel, tolerance, cap, table_writes(cases.rng, panel))
    for n in range(count):
        active = active_range[n % len(active_range)]
        build = lambda rng: random_areas(rng, panel, active, 2000, 20000)
        areas, result = search(cases.rng, config, build, lambda r: not r["cap"])
        cases.event(config, areas, result)
    return cases


def tables():
    cases = small_file("tables", 2003, 40, 64, 100, 4, (3, 8, 12, 1))
    return cases


def backpressure():
    cases = small_file("backpressure", 2004, 10, 64, 100, 14, (1, 3, 5, 8, 2, 6, 4))
    return cases


def resets():
    cases = small_file("resets", 2005, 12, 48, 60, 16, (2, 4, 6, 3, 5, 1))
    return cases


def framing():
    cases = small_file("framing", 2006, 8, 64, 100, 12, (2, 3, 5, 1, 4))
    return cases


# ------------------------------------------------------------------------------
# Sensitivity of a result to the last bit of a step
# ------------------------------------------------------------------------------
def outcome(result):
    return (result["abundance"], result["active"], result["iterations"], result["cap"], result["dependent"])


def rsqrt_slope_bit(u):
    """The model's rsqrt_normalized with the lowest bit of the seed slope inverted."""
    e = (u.bit_length() - 1) // 2
    shift = 22 - 2 * e
    m = u << shift if shift >= 0 else u >> (-shift)
    index = m >> (24 - model.SEED_BITS)
    frac = (m >> (16 - model.SEED_BITS)) & 0xFF
    t0 = model.SEED[index - model.SEED_FIRST]
    t1 = model.SEED[index - model.SEED_FIRST + 1]
    y0 = t0 - model.rnd(((t0 - t1) ^ 1) * frac, 8)
    square = model.rnd(y0 * y0, 23)
    product = model.rnd(m * square, 22)
    y1 = model.rnd(y0 * ((3 << 23) - product), 24)
    return min(max(y1, 0), 1 << 23), e


def seed_bit_matters(config, areas, result):
    panel = config["panel"]
    solver = model.Solver(panel["gram"], panel["dyes"], config["tolerance"], config["cap"])
    original = model.rsqrt_normalized
    model.rsqrt_normalized = rsqrt_slope_bit
    try:
        changed = solver.solve(model.project(panel["spectra"], areas, panel["dyes"]))
    finally:
        model.rsqrt_normalized = original
    return outcome(changed) != outcome(result)


ROTATION_HALF = 1 << 16
ROTATION_UNIT = 1 << 17


class RotationSolver(TracedSolver):
    """Records each rotation term t and scale rho before the product t * rho is
    rounded by 17 bits. The term numbered flip, if set, is rounded the other way."""

    flip = None

    def solve(self, rhs):
        self.terms = []
        return super().solve(rhs)

    def rotate(self, a, b, rs, u, v):
        outputs = list(super().rotate(a, b, rs, u, v))
        terms = (model.sat(model.rnd(a * u + b * v, 22)), model.sat(model.rnd(a * v - b * u, 22)))
        for output, term in enumerate(terms):
            if len(self.terms) == self.flip:
                up = (term * rs) % ROTATION_UNIT < ROTATION_HALF
                outputs[output] = model.sat(model.rnd(term * rs, 17) + (1 if up else -1))
            self.terms.append((term, rs))
        return outputs[0], outputs[1]


def rotation_run(config, areas, flip=None):
    panel = config["panel"]
    solver = RotationSolver(panel["gram"], panel["dyes"], config["tolerance"], config["cap"])
    solver.flip = flip
    result = solver.solve(model.project(panel["spectra"], areas, panel["dyes"]))
    path = [step[:3] if step[0] in ("add", "dependent") else step[:2] for step in result["trace"]]
    return result, solver.terms, path


def scaled(areas, factor):
    return [max(AREA_MIN, min(AREA_MAX, int(round(factor * a)))) for a in areas]


def boundary_crossing(before, after, residue):
    """The term between two values of one rotation term whose product with rho
    has the given residue modulo 2^17, else None."""
    (first, rs), (second, _) = before, after
    low, high = sorted((first, second))
    common = math.gcd(rs, ROTATION_UNIT)
    if residue % common:
        return None
    modulus = ROTATION_UNIT // common
    wanted = (residue // common) * pow(rs // common, -1, modulus) % modulus
    term = high - (high - wanted) % modulus
    return term if term > low else None


def rotation_boundary(rng, config, base_builder, output, residue):
    """An event with a rotated z entry whose first (output 0) or second (output
    1) product has the given residue modulo 2^17, found by scaling a one-drop
    event. Scaling keeps the factor, so only the z terms move. The result
    must depend on the rounding of that product."""
    for _ in range(40):
        base, _ = search(rng, config, base_builder, lambda r: one_drop_event(r, True))
        _, reference, path = rotation_run(config, base)
        previous = None
        crossing = None
        for step in range(200):
            factor = 1.0 + 0.01 * step
            _, terms, trial_path = rotation_run(config, scaled(base, factor))
            if trial_path != path or len(terms) != len(reference):
                previous = None
                continue
            if previous is not None:
                for index, (before, after) in enumerate(zip(previous[1], terms)):
                    if index % 2 != output:
                        continue
                    value = boundary_crossing(before, after, residue)
                    if value is not None:
                        crossing = (previous[0], factor, index, value)
                        break
            if crossing:
                break
            previous = (factor, terms)
        if not crossing:
            continue

        # Bisect the scale, then move single areas by a few counts to land on the value
        low, high, index, value = crossing
        low_side = rotation_run(config, scaled(base, low))[1][index][0] < value
        areas = scaled(base, high)
        for _ in range(40):
            middle = (low + high) / 2
            trial = scaled(base, middle)
            _, terms, trial_path = rotation_run(config, trial)
            if trial_path != path or len(terms) != len(reference):
                break
            areas = trial
            if terms[index][0] == value:
                break
            if (terms[index][0] < value) == low_side:
                low = middle
            else:
                high = middle
        result, terms, trial_path = rotation_run(config, areas)
        for _ in range(3000):
            if trial_path == path and terms[index][0] == value:
                break
            trial = list(areas)
            trial[rng.randrange(model.CHANNELS)] += rng.choice((-3, -2, -1, 1, 2, 3))
            candidate, moved, moved_path = rotation_run(config, trial)
            if moved_path != path or len(moved) != len(reference):
                continue
            if abs(moved[index][0] - value) <= abs(terms[index][0] - value):
                areas, result, terms, trial_path = trial, candidate, moved, moved_path
        if terms[index][0] != value:
            continue
        flipped, _, _ = rotation_run(config, areas, flip=index)
        if outcome(flipped) != outcome(result):
            return areas, solve(config, areas)
    raise RuntimeError("no rotation product found at residue %d" % residue)


# ------------------------------------------------------------------------------
# Numerics
# ------------------------------------------------------------------------------
def numerics():
    cases = CaseFile("numerics", 2007)
    rng = cases.rng
    panel = make_panel(rng, 40, broad=(36, 37))
    combine_dyes(panel, 39, (5, 9))
    writes = table_writes(rng, panel)
    loose = cases.config(panel, 0, 24, writes)
    plain = cases.config(panel, 64, 100, [])
    short = cases.config(panel, 64, 5, [])
    none = cases.config(panel, 64, 0, [])

    def mixed(rng):
        chosen = set(rng.sample(range(40), rng.randint(2, 12)))
        if rng.random() < 0.5:
            chosen |= {5, 9}
        return areas_from(panel, {j: rng.uniform(1000, 20000) for j in chosen}, rng, 30)

    # Dependent dye, zero denominator, two dyes reaching zero at once
    areas, result = search(rng, loose, mixed, lambda r: r["dependent"] and not r["cap"])
    cases.event(loose, areas, result)
    areas, result = search(rng, loose, mixed, lambda r: r["zero_denominators"] > 0)
    cases.event(loose, areas, result)
    areas, result = search(rng, loose, mixed, lambda r: r["two_at_once"] and not r["cap"])
    cases.event(loose, areas, result)
    zero = [0] * model.CHANNELS
    cases.event(loose, zero, solve(loose, zero))

    # Many active dyes and saturated areas
    wide = lambda rng: random_areas(rng, panel, 34, 3000, 9000, pool=[j for j in range(39) if j not in (36, 37)])
    areas, result = search(rng, plain, wide, lambda r: r["active"] >= 30 and not r["cap"], tries=400)
    cases.event(plain, areas, result)
    for value in (AREA_MAX, AREA_MIN):
        areas = [value] * model.CHANNELS
        cases.event(plain, areas, solve(plain, areas))

    # Iteration cap, in the outer and in the inner loop, and a cap of zero
    twelve = lambda rng: random_areas(rng, panel, 12, 2000, 20000)
    areas, result = search(rng, short, twelve, lambda r: r["cap"] and not r["inner_cap"])
    cases.event(short, areas, result)
    decoy = lambda rng: decoy_areas(rng, panel, 8)
    areas, result = search(rng, short, decoy, lambda r: r["inner_cap"])
    cases.event(short, areas, result)
    areas = twelve(rng)
    cases.event(none, areas, solve(none, areas))

    # Cap inside a repeated line search, so the moved x of every position is reported
    extra = random.Random(2107)
    wide_decoy = lambda rng: decoy_areas(rng, panel, rng.randint(14, 20))
    moved = lambda r: r["inner_cap"] and r["trace"][-1][0] == "line_search" and r["active"] >= 12
    for cap in (20, 24):
        deep = cases.config(panel, 64, cap, [])
        areas, result = search(extra, deep, wide_decoy, moved)
        cases.event(deep, areas, result)

    # Results that depend on the lowest bit of the seed slope
    for n in range(3):
        areas, result = search(extra, plain, wide_decoy, lambda r: seed_bit_matters(plain, r["areas"], r))
        cases.event(plain, areas, result)

    # Rotated z products one below and at the rounding half
    twelve_decoy = lambda rng: decoy_areas(rng, panel, 12)
    for output in (0, 1):
        for residue in (ROTATION_HALF - 1, ROTATION_HALF):
            areas, result = rotation_boundary(extra, plain, twelve_decoy, output, residue)
            cases.event(plain, areas, result)

    # One-dye panel over the stale 40-dye tables
    single = make_panel(rng, 1)
    for c in range(model.CHANNELS):
        for j in range(1, model.MAX_DYES):
            single["spectra"][c][j] = panel["spectra"][c][j]
    one = cases.config(single, 64, 100, [])
    gram = model.gram_from_spectra(single["spectra"], 1)
    single["gram"] = gram
    one["writes"] = [(SPECTRA_BASE + 4 * c, model.spectra_words(single["spectra"])[c]) for c in range(model.CHANNELS)]
    one["writes"].append((GRAM_BASE, (gram[0][0] & 0xFFFF) | (rng.randrange(1, 1 << 16) << 16)))
    for low, high in ((2000, 20000), (20, 60)):
        areas = random_areas(rng, single, 1, low, high)
        cases.event(one, areas, solve(one, areas))
    areas = [-v for v in random_areas(rng, single, 1, 2000, 20000)]
    cases.event(one, areas, solve(one, areas))
    return cases


# ------------------------------------------------------------------------------
# Random mixed traffic
# ------------------------------------------------------------------------------
def mixed_traffic():
    cases = CaseFile("random", 2008)
    rng = cases.rng
    panel = make_panel(rng, 23, broad=(20, 21))
    configs = [cases.config(panel, 64, 100, table_writes(rng, panel)),
               cases.config(panel, 16, 100, []),
               cases.config(panel, 200, 6, [])]
    for config in configs:
        for n in range(10):
            active = rng.randint(0, 16)
            areas = random_areas(rng, panel, active, 500, 30000, noise=rng.choice((5, 30, 200)))
            cases.event(config, areas, solve(config, areas))
    return cases


# ------------------------------------------------------------------------------
# Clear and move faults of one x entry
# ------------------------------------------------------------------------------
def register_solver(config, registers, entry=None, fault=None):
    panel = config["panel"]
    return RegisterSolver(panel["gram"], panel["dyes"], config["tolerance"], config["cap"],
                          registers, entry, fault)


def fault_changes(config, rhs, registers, correct, entries, fault):
    """Entries whose fault changes the result, each solved from a copy of the registers."""
    changed = set()
    for entry in sorted(entries):
        copy = (list(registers[0]), list(registers[1]))
        if outcome(register_solver(config, copy, entry, fault).solve(rhs)) != correct:
            changed.add(entry)
    return changed


def faults_shown(cases, fault, registers):
    """Entries whose fault changes a result of the file, with its events solved
    in order. A fault changes nothing until its entry is exposed, so each event
    starts from the correct registers, which leaves out later effects."""
    shown = set()
    for event in cases.events:
        config = cases.configs[event["config"]]
        panel = config["panel"]
        rhs = model.project(panel["spectra"], event["areas"], panel["dyes"])
        before = (list(registers[0]), list(registers[1]))
        solver = register_solver(config, registers)
        correct = outcome(solver.solve(rhs))
        assert correct == outcome(event["result"]), "register solver differs from the model"
        if not solver.stops:
            continue
        entries = solver.exposed() if fault == "stuck" else range(model.MAX_DYES)
        shown |= fault_changes(config, rhs, before, correct, set(entries) - shown, fault)
    return shown


def x_write_events(files):
    """Adds numerics events, ended by the cap in a line search just after a
    clear or the moves of a drop, until every entry's stuck select changes a
    result of some run. The cap reports x as the moves left it."""
    shown = {}
    for fault in ("stuck", "always"):
        shown[fault] = set()
        for cases in files:
            shown[fault] |= faults_shown(cases, fault, ([0] * model.MAX_DYES, [0] * model.MAX_DYES))
    needed = set(range(model.MAX_DYES)) - shown["stuck"]
    print("x entries shown before: stuck %s, always %s" % (sorted(shown["stuck"]), sorted(shown["always"])))

    # Registers as the numerics run leaves them
    cases = next(c for c in files if c.name == "numerics")
    registers = ([0] * model.MAX_DYES, [0] * model.MAX_DYES)
    for event in cases.events:
        config = cases.configs[event["config"]]
        panel = config["panel"]
        register_solver(config, registers).solve(model.project(panel["spectra"], event["areas"], panel["dyes"]))

    # Best cap stop of each batch of events, from the workload panel
    extra = random.Random(2109)
    panel, writes = workload_panel()
    plain = {"panel": panel, "tolerance": 64, "cap": 100}
    wide = lambda rng: decoy_areas(rng, panel, rng.randint(24, 36))
    batches = 0
    while needed - {39} and batches < 8:
        batches += 1
        best = None
        for _ in range(200):
            areas = wide(extra)
            rhs = model.project(panel["spectra"], areas, panel["dyes"])
            solver = register_solver(plain, (list(registers[0]), list(registers[1])))
            solver.solve(rhs)
            for cap, written in solver.stops:
                gain = len(written & needed)
                if gain and (best is None or gain > best[0]):
                    best = (gain, cap, areas, rhs, written & needed)
        if best is None:
            continue
        _, cap, areas, rhs, entries = best
        config = {"panel": panel, "tolerance": 64, "cap": cap}
        after = (list(registers[0]), list(registers[1]))
        correct = outcome(register_solver(config, after).solve(rhs))
        changed = fault_changes(config, rhs, registers, correct, entries, "stuck")
        if not changed:
            continue
        config = cases.config(panel, 64, cap, writes)
        cases.event(config, areas, solve(config, areas))
        registers = after
        writes = []
        needed -= changed
        shown["stuck"] |= changed

    # Entry 39 takes only the clear of the 40th add, so its stale value comes
    # from an earlier event that ends with 40 active dyes
    if 39 in needed:
        config = cases.config(panel, 64, 100, writes)
        full = lambda rng: random_areas(rng, panel, 40, 2000, 40000)
        areas, result = search(extra, config, full, lambda r: r["active"] == 40 and not r["cap"], tries=400)
        cases.event(config, areas, result)
        register_solver(config, registers).solve(model.project(panel["spectra"], areas, panel["dyes"]))
        last = lambda rng: cluster_areas(rng, panel, rng.randint(32, 36))
        for _ in range(2000):
            areas = last(extra)
            rhs = model.project(panel["spectra"], areas, panel["dyes"])
            solver = register_solver(plain, (list(registers[0]), list(registers[1])))
            solver.solve(rhs)
            stops = [cap for cap, written in solver.stops if 39 in written]
            if not stops:
                continue
            config = {"panel": panel, "tolerance": 64, "cap": stops[0]}
            correct = outcome(register_solver(config, (list(registers[0]), list(registers[1]))).solve(rhs))
            if fault_changes(config, rhs, registers, correct, {39}, "stuck"):
                config = cases.config(panel, 64, stops[0], [])
                cases.event(config, areas, solve(config, areas))
                shown["stuck"].add(39)
                break
    print("x entries shown after: stuck %s" % sorted(shown["stuck"]))


def main():
    os.makedirs(CASES, exist_ok=True)
    files = [workload(), drops(), tables(), backpressure(), resets(), framing(), numerics(), mixed_traffic()]
    x_write_events(files)
    for cases in files:
        cases.write()


if __name__ == "__main__":
    main()
