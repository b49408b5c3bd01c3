#!/usr/bin/env python3
# Test case generator

import os
import random
import sys

import fp32
import westbury_model

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# operand builders

def make_float(sign, biased, fraction):
    return (sign << 31) | (biased << 23) | fraction


def random_normal(rng, low=1, high=254):
    return make_float(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_subnormal(rng):
    return make_float(rng.getrandbits(1), 0, rng.randint(1, 0x7FFFFF))


def random_nan(rng):
    fraction = rng.choice([0x400000, 0x000001, 0x7FFFFF, rng.randint(1, 0x7FFFFF)])
    return make_float(rng.getrandbits(1), 0xFF, fraction)


def random_special(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return 0
    if kind == 1:
        return fp32.NEG_ZERO
    if kind == 2:
        return fp32.POS_INF
    if kind == 3:
        return fp32.NEG_INF
    if kind == 4:
        return random_subnormal(rng)
    return random_nan(rng)


def reciprocal_bits(bits):
    """FP32 pattern close to 1/x for a normal x."""
    _, significand, exponent = fp32.decode(bits)
    scaled = (1 << 72) // significand
    return fp32.round_pack(fp32.sign_of(bits), scaled, -72 - exponent)


def is_exact_tie(a, b, c):
    """True when a x b + c (finite, normal inputs) lies exactly halfway between two FP32 values."""
    values = [fp32.decode(fp32.flush_input(x)) for x in (a, b, c)]
    (a_sign, a_sig, a_exp), (b_sign, b_sig, b_exp), (c_sign, c_sig, c_exp) = values
    product = a_sig * b_sig
    product_exp = a_exp + b_exp
    base = min(product_exp, c_exp)
    total = (-product if a_sign ^ b_sign else product) << (product_exp - base)
    total += (-c_sig if c_sign else c_sig) << (c_exp - base)
    total = abs(total)
    length = total.bit_length()
    if length <= 24:
        return False
    shift = length - 24
    return total & ((1 << shift) - 1) == 1 << (shift - 1)


# fma unit vectors

def fma_vectors():
    rng = random.Random(0x5EED0001)
    triples = []

    # random normals over a moderate range
    for _ in range(900):
        a = random_normal(rng, 64, 190)
        b = random_normal(rng, 64, 190)
        c = random_normal(rng, 40, 214)
        triples.append((a, b, c))

    # addend close to the product
    for _ in range(200):
        a = random_normal(rng, 100, 154)
        b = random_normal(rng, 100, 154)
        c = rng.choice([0, fp32.NEG_ZERO])
        c = fp32.negate(fp32.fma(a, b, c))
        triples.append((a, b, c + rng.randint(-3, 3)))

    # exact cancellation
    for _ in range(100):
        a = random_normal(rng, 100, 154)
        power = make_float(rng.getrandbits(1), rng.randint(110, 144), 0)
        triples.append((a, power, fp32.negate(fp32.fma(a, power, 0))))

    # partial cancellation with a long exact product
    for _ in range(150):
        a = random_normal(rng, 110, 144)
        b = random_normal(rng, 110, 144)
        c = fp32.negate(fp32.fma(a, b, 0))
        triples.append((a, b, c))

    # product just below, at and above 2^-126
    for _ in range(300):
        a = random_normal(rng, 1, 126) & 0x7FFFFFFF
        b = fp32.fma(make_float(0, 1, 0), reciprocal_bits(a), 0)
        b += rng.randint(-2, 2)
        sign_a = rng.getrandbits(1) << 31
        sign_b = rng.getrandbits(1) << 31
        c = rng.choice([0, fp32.NEG_ZERO, 0, fp32.NEG_ZERO, random_subnormal(rng)])
        triples.append((a | sign_a, b | sign_b, c))

    # sum just below, at and above 2^-126
    for _ in range(200):
        c_value = make_float(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
        a = random_normal(rng, 1, 30)
        b = random_normal(rng, 90, 100)
        triples.append((a, b, c_value))
    for fraction in range(0, 8):
        for b_fraction in (0x7FFFFF, 0x7FFFFE, 0x000000, 0x000001):
            a = make_float(0, 1, fraction)
            b = make_float(1, 126, b_fraction)
            triples.append((a, b, make_float(0, 1, 2 * fraction)))
    triples.append((0x3F7FFFFF, 0x00800000, 0))
    triples.append((0x00800000, 0xBF800000, 0))
    triples.append((0x3F7FFFFF, 0x00800000, 0x80000000))
    triples.append((0x3F7FFFFF, 0x80800000, 0))
    triples.append((0x3F800000, 0x00800000, 0x80000001))
    triples.append((0x3F7FFFFF, 0x00800001, 0))
    triples.append((0x3F7FFFFF, 0x00800001, 0x80000000))

    # products just under 2^-126 that round up to it, and the first that does not
    for m in (1, 2, 3, 1000, 1447, 1448, 1449, 1450):
        for sign in (0, 0x80000000):
            triples.append(((0x3F800000 - 2 * m) | sign, 0x00800000 + m, sign))

    # subnormal inputs
    for _ in range(300):
        a = random_normal(rng, 60, 194)
        b = random_normal(rng, 60, 194)
        c = random_normal(rng, 40, 214)
        which = rng.randrange(7)
        if which & 1:
            a = random_subnormal(rng)
        if which & 2:
            b = random_subnormal(rng)
        if which & 4:
            c = random_subnormal(rng)
        triples.append((a, b, c))

    # signed zeros
    zeros = [0, fp32.NEG_ZERO, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF]
    for a in zeros[:4]:
        for b in [0x3F800000, 0xBF800000] + zeros[:4]:
            for c in zeros[:4]:
                triples.append((a, b, c))
    for _ in range(200):
        a = rng.choice(zeros)
        b = random_normal(rng, 1, 254)
        c = rng.choice(zeros + [random_normal(rng, 1, 254)])
        if rng.getrandbits(1):
            a, b = b, a
        triples.append((a, b, c))

    # infinities
    infinities = [fp32.POS_INF, fp32.NEG_INF]
    for _ in range(300):
        a = rng.choice(infinities + zeros + [random_normal(rng)])
        b = rng.choice(infinities + zeros + [random_normal(rng)])
        c = rng.choice(infinities + zeros + [random_normal(rng)])
        triples.append((a, b, c))

    # NaNs
    for _ in range(200):
        operands = [random_normal(rng), random_special(rng), random_normal(rng)]
        rng.shuffle(operands)
        operands[rng.randrange(3)] = random_nan(rng)
        triples.append(tuple(operands))

    # overflow
    for _ in range(250):
        a = random_normal(rng, 190, 254)
        b = random_normal(rng, 128, 192)
        if fp32.exponent_of(a) + fp32.exponent_of(b) - 127 < 250:
            b = make_float(fp32.sign_of(b), 254 - fp32.exponent_of(a) + 127 + rng.randint(-2, 2),
                           fp32.fraction_of(b))
        c = rng.choice([0, random_normal(rng, 200, 254), random_normal(rng, 1, 254)])
        triples.append((a, b, c))
    # largest value plus and minus about half an ulp
    largest = 0x7F7FFFFF
    for sign in (0, 1):
        for c_biased, c_fraction in ((230, 0), (230, 1), (229, 0x7FFFFF), (231, 0)):
            c = make_float(sign, c_biased, c_fraction)
            triples.append((largest | (sign << 31), 0x3F800000, c))
            triples.append((largest | (sign << 31), 0x3F800000, fp32.negate(c)))

    # products beyond the range that the addend brings back, so they must not saturate early
    for a, b, c in ((largest, 0x40000000, 0xFF7FFFFF), (0x7F000000, 0x40400000, 0xFF7FFFFF),
                    (0x7F000000, 0x40800000, 0xFF7FFFFF), (0xFF7FFFFF, 0x40000000, 0x7F7FFFFF)):
        triples.append((a, b, c))

    # exact ties
    ties = 0
    attempt = 0
    while ties < 300:
        attempt += 1
        significand = rng.randrange(1 << 23, 11184810) | 1
        a_biased = rng.randint(100, 154)
        b_biased = rng.randint(110, 144)
        a = make_float(rng.getrandbits(1), a_biased, significand & 0x7FFFFF)
        b = make_float(rng.getrandbits(1), b_biased, 0x400000)
        c = rng.choice([0, fp32.NEG_ZERO])
        if attempt % 2:
            # add a few ulps of the product, which keeps the tie unless the binade changes
            c = fp32.round_pack(rng.getrandbits(1), rng.randint(1, 255), a_biased + b_biased - 254 - 23)
        if c & 0x7FFFFFFF == 0 or is_exact_tie(a, b, c):
            triples.append((a, b, c))
            ties += 1
    for _ in range(100):
        a = make_float(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(23))
        ulp_biased = fp32.exponent_of(a) - 24
        half = make_float(rng.getrandbits(1), ulp_biased, 0)
        triples.append((a, 0x3F800000, half))

    # fill with random bit patterns
    print("  %d directed vectors" % len(triples))
    while len(triples) < 4000:
        triples.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))

    lines = []
    for a, b, c in triples[:4000]:
        lines.append("%08x%08x%08x%08x" % (a, b, c, fp32.fma(a, b, c)))
    return lines


# record builders

def setup_records(slot, rows, order=None, gap=0):
    """Setup writes of a slot; rows maps row number to (w0, w1, w2)."""
    if order is None:
        order = sorted(rows)
    return [{"op": "setup", "slot": slot, "row": row, "words": rows[row], "gap": gap}
            for row in order]


def quad_record(slot, quad0, quad1, gap=0, pair=False):
    (x0, y0, cov0), (x1, y1, cov1) = quad0, quad1
    return {"op": "quad", "slot": slot, "x0": x0, "y0": y0, "cov0": cov0,
            "x1": x1, "y1": y1, "cov1": cov1, "gap": gap, "pair": pair}


def group_records(slot, groups, rng=None, gap_choices=(0,)):
    records = []
    for quad0, quad1 in groups:
        gap = rng.choice(gap_choices) if rng else gap_choices[0]
        records.append(quad_record(slot, quad0, quad1, gap))
    return records


# triangle builders

ATTRIBUTE_RANGES = [
    (0.0, 1.0),          # colour
    (-2.0, 8.0),         # texture coordinate
    (-1.0, 1.0),         # normal
    (0.0, 1.0),          # depth
    (-1000.0, 1000.0),   # world position
]


def bits32(value):
    return fp32.to_bits(value)


def barycentric_planes(vertices):
    """Planes (a, b, c) of the screen-space barycentrics, in double precision."""
    (x0, y0), (x1, y1), (x2, y2) = vertices
    area2 = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    planes = []
    for i in range(3):
        xj, yj = vertices[(i + 1) % 3]
        xk, yk = vertices[(i + 2) % 3]
        planes.append(((yj - yk) / area2, (xk - xj) / area2, (xj * yk - xk * yj) / area2))
    return planes


def perspective_triangle(rng, count, centre, size):
    """Rows 0 to count + 2 and the vertices of a random perspective-correct triangle."""
    while True:
        vertices = [(centre[0] + rng.uniform(-size, size), centre[1] + rng.uniform(-size, size))
                    for _ in range(3)]
        (x0, y0), (x1, y1), (x2, y2) = vertices
        area2 = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
        if abs(area2) > size * size * 0.6:
            break
    inverse_w = [1.0 / rng.uniform(0.5, 200.0) for _ in range(3)]
    planes = barycentric_planes(vertices)

    rows = {}
    for row, vertex in ((0, 1), (1, 2)):
        rows[row] = tuple(bits32(term * inverse_w[vertex]) for term in planes[vertex])
    rows[2] = tuple(bits32(sum(planes[v][t] * inverse_w[v] for v in range(3))) for t in range(3))
    for k in range(count):
        low, high = ATTRIBUTE_RANGES[rng.randrange(len(ATTRIBUTE_RANGES))]
        values = [rng.uniform(low, high) for _ in range(3)]
        rows[3 + k] = (bits32(values[0]), bits32(values[1] - values[0]), bits32(values[2] - values[0]))
    return rows, vertices


def inside(planes, x, y):
    return all(a * x + b * y + c >= 0.0 for a, b, c in planes)


def raster_groups(vertices, limit):
    """Pair the covered 2x2 quads of a triangle into groups, at most limit groups."""
    planes = barycentric_planes(vertices)
    xs = [v[0] for v in vertices]
    ys = [v[1] for v in vertices]
    quads = []
    for yq in range(max(0, int(min(ys)) & ~1), min(16382, int(max(ys)) + 1) + 1, 2):
        for xq in range(max(0, int(min(xs)) & ~1), min(16382, int(max(xs)) + 1) + 1, 2):
            coverage = 0
            for pixel in range(4):
                if inside(planes, xq + pixel % 2 + 0.5, yq + pixel // 2 + 0.5):
                    coverage |= 1 << pixel
            if coverage:
                quads.append((xq, yq, coverage))
    if len(quads) % 2:
        xq, yq, _ = quads[-1]
        quads.append((xq + 2, yq, 0))
    groups = [(quads[i], quads[i + 1]) for i in range(0, len(quads), 2)]
    return groups[:limit]


def random_quad(rng, centre, spread, coverage=None):
    x = min(16383, max(0, centre[0] + rng.randint(-spread, spread)))
    y = min(16383, max(0, centre[1] + rng.randint(-spread, spread)))
    if coverage is None:
        coverage = rng.getrandbits(4)
    return (x, y, coverage)


def triangle_groups(rng, vertices, wanted, random_share=0.2):
    """Rasterized groups of a triangle, padded or mixed with random-coverage groups."""
    groups = raster_groups(vertices, wanted)
    centre = (int(sum(v[0] for v in vertices) / 3) & ~1, int(sum(v[1] for v in vertices) / 3) & ~1)
    while len(groups) < wanted:
        groups.append((random_quad(rng, centre, 8), random_quad(rng, centre, 8)))
    result = []
    for quad0, quad1 in groups:
        if rng.random() < random_share:
            quad0 = (quad0[0], quad0[1], rng.getrandbits(4))
            quad1 = (quad1[0], quad1[1], rng.getrandbits(4))
        result.append((quad0, quad1))
    return result


def screen_point(rng, margin=200):
    return (rng.uniform(margin, 16383 - margin), rng.uniform(margin, 16383 - margin))


def triangle(rng, slot, count, wanted, size=None, random_share=0.2, gap_choices=(0,)):
    """Setup writes and groups of one perspective-correct triangle."""
    if size is None:
        size = 6.0 + 4.4 * wanted ** 0.5
    rows, vertices = perspective_triangle(rng, count, screen_point(rng), size)
    groups = triangle_groups(rng, vertices, wanted, random_share)
    return setup_records(slot, rows) + group_records(slot, groups, rng, gap_choices)


def alternating_slot(index):
    """Slot of the index-th triangle, alternating between the two sets."""
    return (index % 2) * 8 + (index // 2) % 8


# record and output encoding

def dependencies(records):
    """Set each record's dep from the ordering rule."""
    last_setup = {}
    last_quad = {}
    before_pair = None
    for index, record in enumerate(records):
        slot = record["slot"]
        if record["op"] == "quad":
            record["dep"] = last_setup.get(slot, 0xFFFF)
            if record.get("pair"):
                partner = records[index + 1] if index + 1 < len(records) else None
                if partner is None or partner["op"] != "setup":
                    raise ValueError("record %d: a PAIR quad must be followed by a setup write" % index)
                before_pair = last_quad.get(partner["slot"], 0xFFFF)
            last_quad[slot] = index
        else:
            # the shared edge already puts the write after its PAIR quad
            if index > 0 and records[index - 1].get("pair"):
                record["dep"] = before_pair
            else:
                record["dep"] = last_quad.get(slot, 0xFFFF)
            last_setup[slot] = index


def encode_record(record):
    if record["op"] == "setup":
        w0, w1, w2 = record["words"]
        payload = w0 | (w1 << 32) | (w2 << 64) | (record["row"] << 96) | (record["slot"] << 101)
        op, flags = 1, 0
    else:
        payload = (record["x0"] | (record["y0"] << 14) | (record["cov0"] << 28)
                   | (record["x1"] << 32) | (record["y1"] << 46) | (record["cov1"] << 60)
                   | (record["slot"] << 64))
        op, flags = 2, int(bool(record.get("pair")))
    word = (op << 156) | (flags << 152) | (record["dep"] << 136) | (record["gap"] << 128) | payload
    return "%040x" % word


def encode_output(row):
    word = 0
    for lane, value in enumerate(row["data"]):
        word |= value << (32 * lane)
    word |= row["mask"] << 256
    word |= row["slot"] << 264
    word |= row["comp"] << 268
    word |= row["last"] << 273
    return "%072x" % word


def check_record(record):
    if record["op"] == "setup":
        assert 0 <= record["slot"] < 16 and 0 <= record["row"] < 32
        assert all(0 <= word < 1 << 32 for word in record["words"])
    else:
        assert 0 <= record["slot"] < 16
        for field in ("x0", "y0", "x1", "y1"):
            assert 0 <= record[field] < 1 << 14, record
        assert 0 <= record["cov0"] < 16 and 0 <= record["cov1"] < 16
    assert 0 <= record["gap"] < 256


# case output

def lane_statistics(output):
    stats = {"nan": 0, "inf": 0, "negative zero": 0, "zeroed": 0}
    for row in output:
        for lane, value in enumerate(row["data"]):
            if not (row["mask"] >> lane) & 1:
                stats["zeroed"] += 1
            elif value == fp32.NAN:
                stats["nan"] += 1
            elif fp32.is_inf(value):
                stats["inf"] += 1
            elif value == fp32.NEG_ZERO:
                stats["negative zero"] += 1
    return stats


def estimated_clocks(records, state_counts):
    """Rough clock count: group intervals plus setup writes and gaps."""
    clocks = 0
    for record, count in zip(records, state_counts):
        clocks += record["gap"]
        if record["op"] == "setup":
            clocks += 1
        elif count:
            clocks += max(12, count + 3)
    return clocks + 100


def write_case(name, records):
    for record in records:
        check_record(record)
    dependencies(records)
    if len(records) >= 0xFFFF:
        raise ValueError("%s: too many records for a 16-bit dep" % name)

    # run the model in file order
    state = westbury_model.new_state()
    output = []
    counts = []
    for record in records:
        counts.append(state["count"][record["slot"]])
        output.extend(westbury_model.run(state, [record]))

    stim = [encode_record(record) for record in records] + ["0" * 40]
    expect = [encode_output(row) for row in output]
    summary = ["%08x" % len(records), "%08x" % len(output),
               "%08x" % state["killed_pixels"], "%08x" % state["groups"]]
    write_lines(name + ".stim", stim)
    write_lines(name + ".expect", expect)
    write_lines(name + ".sum", summary)

    setups = sum(1 for record in records if record["op"] == "setup")
    pairs = sum(1 for record in records if record.get("pair"))
    stats = lane_statistics(output)
    print("  %s: %d records (%d setup, %d quad, %d pair), %d rows, killed %d, groups %d, "
          "about %d clocks" % (name, len(records), setups, len(records) - setups, pairs, len(output),
                               state["killed_pixels"], state["groups"],
                               estimated_clocks(records, counts)))
    print("    lanes: %s" % ", ".join("%s %d" % item for item in stats.items()))
    return {"records": len(records), "rows": len(output), "killed": state["killed_pixels"],
            "groups": state["groups"]}


def write_lines(name, lines):
    path = os.path.join(CASE_DIR, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n" if lines else "")
    print("  wrote %s (%d lines)" % (name, len(lines)))


# cases

def case_workload():
    rng = random.Random(0x5EED0101)
    sizes = [16] * 16
    for _ in range(20):
        donor, taker = rng.randrange(16), rng.randrange(16)
        if sizes[donor] > 10 and sizes[taker] < 22:
            sizes[donor] -= 1
            sizes[taker] += 1
    sizes[0] -= 6
    records = []
    for index, wanted in enumerate(sizes):
        records += triangle(rng, alternating_slot(index), 13, wanted)
    return records


def case_mixed():
    rng = random.Random(0x5EED0102)
    records = []
    plan = [(13, 16), (4, 16), (29, 6), (1, 16), (9, 8), (2, 8), (20, 4), (13, 6), (3, 10), (29, 2)]
    for index, (count, wanted) in enumerate(plan):
        records += triangle(rng, alternating_slot(index), count, wanted)

    # small triangles, one or two groups, alternating sets
    for index in range(20):
        records += triangle(rng, alternating_slot(index), 13, 1 + index % 2, size=3.0)
    return records


def case_sizes():
    rng = random.Random(0x5EED0103)
    records = []
    for index, count in enumerate((1, 9, 13, 29)):
        records += triangle(rng, alternating_slot(index), count, 20, random_share=0.0)
    return records


def constant_rows(slot, q_row, edge_rows, components):
    rows = {0: edge_rows[0], 1: edge_rows[1], 2: q_row}
    for k, row in enumerate(components):
        rows[3 + k] = row
    return rows


def case_kill():
    rng = random.Random(0x5EED0104)
    records = []
    pos_zero, neg_zero = 0, fp32.NEG_ZERO
    one = fp32.ONE

    # realistic edges and components reused by the q plane tests
    base_rows, vertices = perspective_triangle(rng, 3, (120.0, 120.0), 20.0)
    edges = (base_rows[0], base_rows[1])
    components = [base_rows[3], base_rows[4], base_rows[5]]
    full = 0xF

    def q_test(slot, q_row, quads, edge_rows=edges, rows_components=components):
        rows = constant_rows(slot, q_row, edge_rows, rows_components)
        result = setup_records(slot, rows)
        for index in range(0, len(quads), 2):
            result.append(quad_record(slot, quads[index], quads[index + 1]))
        return result

    near = [(118, 118, full), (120, 118, 0x5), (118, 120, 0xA), (122, 122, 0x0)]

    # 1/w of +0, -0 and a subnormal that flushes
    records += q_test(0, (pos_zero, pos_zero, pos_zero), near)
    records += q_test(8, (neg_zero, neg_zero, neg_zero), near)
    records += q_test(1, (0x00012345, 0x80000001, 0x007FFFFF), near)

    # plane crossing zero at x = 101 (+0 from exact cancellation) and at y = 51
    crossing_x = (one, pos_zero, bits32(-101.5))
    records += q_test(9, crossing_x, [(100, 40, full), (102, 40, full), (98, 41, 0x7), (101, 43, full)])
    crossing_y = (pos_zero, bits32(-1.0), bits32(51.5))
    records += q_test(2, crossing_y, [(60, 50, full), (60, 52, full), (61, 49, full), (7, 51, 0xC)])

    # results just below, at and above 2^-126
    just_below = (0x00FFFFFF, pos_zero, pos_zero)
    records += q_test(10, just_below, [(0, 0, full), (0, 2, 0x3), (1, 7, full), (2, 9, full)])
    negative_flush = (0x80FFFFFF, neg_zero, pos_zero)
    records += q_test(11, negative_flush, [(0, 0, full), (0, 5, 0x5)])
    at_boundary = (0x01000000, pos_zero, 0x81000000)
    records += q_test(3, at_boundary, [(0, 0, full), (2, 0, full), (1, 5, full), (0, 16382, full)])

    # infinite and NaN coefficients
    records += q_test(11, (pos_zero, pos_zero, fp32.POS_INF), near)
    records += q_test(4, (pos_zero, pos_zero, fp32.NEG_INF), near)
    records += q_test(12, (pos_zero, pos_zero, fp32.NAN), near[:2])
    records += q_test(5, (0xFF800001, 0x3F800000, 0x3F800000), near[2:])

    # overflow and NaN from the plane evaluation
    overflow_x = (0x7F000000, pos_zero, pos_zero)
    records += q_test(13, overflow_x, [(0, 0, full), (2, 0, full), (1, 9, full), (3, 3, 0x9)])
    overflow_y = (pos_zero, 0xFF000000, pos_zero)
    records += q_test(6, overflow_y, [(5, 0, full), (5, 2, full), (8, 1, full), (0, 0, 0x6)])
    inf_minus_inf = (fp32.POS_INF, fp32.NEG_INF, pos_zero)
    records += q_test(14, inf_minus_inf, near[:2])

    # 1/w of 2^126 and more: seed +0, so components equal v0
    negative_edges = ((pos_zero, pos_zero, bits32(-3.0)), (pos_zero, pos_zero, bits32(-0.5)))
    big_components = [(neg_zero, one, one), (bits32(2.5), bits32(7.0), bits32(-1.0)),
                      (pos_zero, bits32(3.0), bits32(-3.0))]
    records += q_test(7, (pos_zero, pos_zero, 0x7E800000), near[:2], negative_edges, big_components)
    records += q_test(15, (pos_zero, pos_zero, 0x7F7FFFFF), near[2:], edges, big_components)
    records += q_test(0, (pos_zero, pos_zero, 0x7E7FFFFF), near, edges, big_components)
    infinite_edges = ((pos_zero, pos_zero, fp32.POS_INF), edges[1])
    records += q_test(8, (pos_zero, 0x7A800000, 0x7E800000), near[:2], infinite_edges, big_components)

    # partly and fully uncovered groups of a normal triangle
    rows, vertices = perspective_triangle(rng, 4, (300.0, 200.0), 14.0)
    records += setup_records(1, rows)
    for quad0, quad1 in triangle_groups(rng, vertices, 6, random_share=0.5):
        records.append(quad_record(1, quad0, quad1))
    records.append(quad_record(1, (296, 200, 0), (298, 200, 0)))
    records.append(quad_record(1, (300, 200, 0x1), (298, 202, 0)))

    # component corners with b1 = 0.5 and b2 = 0.25 (q = 1 gives r2 = 1 exactly)
    half_edges = ((pos_zero, pos_zero, bits32(0.5)), (pos_zero, pos_zero, bits32(0.25)))
    corner_components = [
        (pos_zero, 0x00800000, pos_zero),       # 2^-127 flushes
        (pos_zero, 0x01000000, pos_zero),       # exactly 2^-126
        (0x80800000, 0x01000000, 0x00800000),   # cancels, then 2^-128 flushes
        (0x00800000, 0x80FFFFFF, pos_zero),     # difference of 2^-150 flushes
        (0x80800001, 0x01000000, 0x80000001),   # -2^-149 flushes to -0, subnormal d2
        (0x7F7FFFFF, 0x7F7FFFFF, pos_zero),     # overflow
        (0xFF7FFFFF, 0x7F7FFFFF, 0xFF7FFFFF),   # stays finite
        (one, fp32.POS_INF, pos_zero),          # infinite d1
        (one, fp32.POS_INF, fp32.NEG_INF),      # inf - inf
        (one, pos_zero, fp32.NAN),              # NaN d2
        (neg_zero, neg_zero, pos_zero),         # -0 + -0 then +0
        (bits32(1.0), bits32(-2.0), pos_zero),  # exact cancellation gives +0
    ]
    records += q_test(9, (pos_zero, pos_zero, one), near, half_edges, corner_components)

    # b1 = +0 and b2 = -0 against infinite d1 and d2
    zero_edges = ((pos_zero, pos_zero, pos_zero), (neg_zero, neg_zero, neg_zero))
    zero_components = [(one, fp32.POS_INF, pos_zero), (one, pos_zero, fp32.NEG_INF),
                       (bits32(-4.0), one, one), (neg_zero, one, one)]
    records += q_test(2, (pos_zero, pos_zero, bits32(0.125)), near, zero_edges, zero_components)
    return records


def case_edge():
    rng = random.Random(0x5EED0105)
    records = []
    far = (8000.0, 8000.0)

    # fewer than four rows, and a slot never written: groups discarded
    rows, vertices = perspective_triangle(rng, 2, far, 12.0)
    records += setup_records(0, {row: rows[row] for row in (0, 1, 2)})
    for quad0, quad1 in triangle_groups(rng, vertices, 2):
        records.append(quad_record(0, quad0, quad1))
    records.append(quad_record(15, (10, 10, 0xF), (12, 10, 0xF)))

    # rewrite while twelve groups of the slot are queued
    records += triangle(rng, 1, 6, 12)
    records += triangle(rng, 1, 3, 4)

    # rows 0 to 2 only (C back to 0), then row 6 alone over old rows 3 to 5
    rows, vertices = perspective_triangle(rng, 4, far, 12.0)
    records += setup_records(1, rows, order=[0, 1, 2])
    groups = triangle_groups(rng, vertices, 5)
    records += group_records(1, groups[:2])
    records += setup_records(1, rows, order=[6])
    records += group_records(1, groups[2:])

    # PAIR: the group reads the old row 3, later groups the new one
    rows, vertices = perspective_triangle(rng, 4, (200.0, 9000.0), 12.0)
    records += setup_records(2, rows)
    groups = triangle_groups(rng, vertices, 7)
    records += group_records(2, groups[:3])
    records.append(quad_record(2, groups[3][0], groups[3][1], pair=True))
    records += setup_records(2, {3: (bits32(-7.25), bits32(0.5), bits32(2.0))})
    records += group_records(2, groups[4:])

    # PAIR with row 0: the group keeps the old C
    rows, vertices = perspective_triangle(rng, 2, (200.0, 9000.0), 12.0)
    records.append(quad_record(2, groups[0][0], groups[0][1], pair=True))
    records += setup_records(2, rows, order=[0])
    records += group_records(2, triangle_groups(rng, vertices, 1))
    records += setup_records(2, rows, order=[1, 2, 3, 4])
    records += group_records(2, triangle_groups(rng, vertices, 3))

    # rows 1 and 2 rewritten alone
    rows, vertices = perspective_triangle(rng, 3, (5000.0, 300.0), 12.0)
    records += setup_records(9, rows)
    groups = triangle_groups(rng, vertices, 4)
    records += group_records(9, groups[:2])
    other, _ = perspective_triangle(rng, 3, (5000.0, 300.0), 12.0)
    records += setup_records(9, other, order=[1, 2])
    records += group_records(9, groups[2:])

    # non-increasing row order, and a repeated row (the last write counts)
    rows, vertices = perspective_triangle(rng, 6, (700.0, 700.0), 12.0)
    records += setup_records(10, rows, order=[0, 8, 7, 6, 5, 4, 3, 2, 1])
    records += setup_records(10, {4: (bits32(9.0), bits32(-1.0), bits32(0.5))})
    records += setup_records(10, {4: rows[4]})
    records += group_records(10, triangle_groups(rng, vertices, 3))

    # row 0 written last: C = 0, then row 3 alone gives C = 1
    rows, vertices = perspective_triangle(rng, 6, (700.0, 900.0), 12.0)
    records += setup_records(11, rows, order=[8, 7, 6, 5, 4, 3, 2, 1, 0])
    groups = triangle_groups(rng, vertices, 3)
    records += group_records(11, groups[:1])
    records += setup_records(11, rows, order=[3])
    records += group_records(11, groups[1:])

    # coordinates at the 14-bit limits
    rows, _ = perspective_triangle(rng, 3, (16370.0, 16370.0), 20.0)
    records += setup_records(12, rows)
    limits = [0, 1, 2, 16381, 16382, 16383]
    records.append(quad_record(12, (16383, 16383, 0xF), (16382, 16382, 0xF)))
    records.append(quad_record(12, (16383, 0, 0xF), (0, 16383, 0xF)))
    for _ in range(6):
        records.append(quad_record(12, (rng.choice(limits), rng.choice(limits), rng.getrandbits(4) | 1),
                                   (rng.choice(limits), rng.choice(limits), rng.getrandbits(4))))

    # the largest C, row 31
    records += triangle(rng, 13, 29, 3)
    return records


def random_rows(rng, count):
    """Rows of random values, mostly finite, with some special patterns."""
    def word():
        pick = rng.random()
        if pick < 0.75:
            return make_float(rng.getrandbits(1), rng.randint(110, 140), rng.getrandbits(23))
        if pick < 0.9:
            return rng.getrandbits(32)
        return random_special(rng)

    rows = {row: (word(), word(), word()) for row in range(3 + count)}
    a, b, c = rows[2]
    rows[2] = (a & 0x7FFFFFFF, b & 0x7FFFFFFF, c) if rng.random() < 0.8 else rows[2]
    return rows


def case_random():
    rng = random.Random(0x5EED0106)
    records = []
    previous_slot = None
    gap_choices = (0, 0, 0, 0, 0, 0, 0, 1, 2, 5, 12)
    for index in range(50):
        count = rng.randint(1, 10) if rng.random() < 0.7 else rng.randint(11, 29)
        wanted = rng.randint(1, 6)
        pair = previous_slot is not None and rng.random() < 0.15
        slot = previous_slot if pair else rng.randrange(16)

        if rng.random() < 0.75:
            centre = screen_point(rng, 60)
            rows, vertices = perspective_triangle(rng, count, centre, rng.uniform(3.0, 40.0))
            groups = triangle_groups(rng, vertices, wanted, random_share=0.3)
        else:
            rows = random_rows(rng, count)
            centre = (rng.randrange(16384), rng.randrange(16384))
            groups = [(random_quad(rng, centre, 4), random_quad(rng, centre, 4)) for _ in range(wanted)]

        # row order: increasing, decreasing or shuffled with row 0 first
        order = sorted(rows)
        shape = rng.random()
        if shape < 0.15:
            order = [0] + sorted(order[1:], reverse=True)
        elif shape < 0.3:
            rest = order[1:]
            rng.shuffle(rest)
            order = [0] + rest
        writes = setup_records(slot, rows, order=order, gap=0)
        for write in writes:
            write["gap"] = rng.choice(gap_choices)
        if pair:
            records[-1]["pair"] = True
            writes[0]["gap"] = 0
            records[-1]["gap"] = 0
        records += writes
        records += group_records(slot, groups, rng, gap_choices)
        previous_slot = slot
    return records


def case_minimum():
    rng = random.Random(0x5EED0107)
    records = []
    for index, count in enumerate((9, 1, 5, 9, 3, 7, 2, 9)):
        records += triangle(rng, alternating_slot(index), count, 16)
    return records


def case_reset_after():
    rng = random.Random(0x5EED0108)
    records = []
    for index in range(3):
        records += triangle(rng, alternating_slot(index), 5, 4)
    return records


# planes that pass close to a pixel centre

def cancelling_pair(rng, coordinate, biased, sign):
    """Slope m and offset c for which m x (coordinate + 0.5) + c is exact and only a few bits wide.

    The low bits of m's significand times 2 x coordinate + 1 form the wanted
    remainder, so the product has zeros under its top bits, which c removes.
    """
    odd = 2 * coordinate + 1
    width = odd.bit_length()
    remainder = rng.randrange(1, 1 << rng.randint(1, width))
    low = remainder * pow(odd, -1, 1 << width) % (1 << width)
    significand = (1 << 23) | (rng.getrandbits(23 - width) << width) | low
    top = significand * odd >> width
    slope = make_float(sign, biased, significand & 0x7FFFFF)
    offset = fp32.round_pack(1 - sign, top, biased - 151 + width)
    return slope, offset


def near_edge_plane(rng, x, y, sign, low=111, high=176):
    """Plane (a, b, c) whose value at pixel (x, y) keeps only the low bits of its terms."""
    kind = rng.randrange(3)
    biased = rng.randint(low, high)
    if kind == 0:
        a, c = cancelling_pair(rng, x, biased, sign)
        return (a, rng.choice([0, fp32.NEG_ZERO]), c)
    b, c = cancelling_pair(rng, y, biased, sign)
    if kind == 1:
        return (rng.choice([0, fp32.NEG_ZERO]), b, c)

    # A short slope in x, with c moved by the x step. The step keeps its low
    # bit at or above c's, so the first FMA gives the old c back exactly.
    xc = fp32.pixel_centre(x)
    room = max(0, 141 - fp32.exponent_of(xc))
    while True:
        a = make_float(rng.getrandbits(1), fp32.exponent_of(c) - 16 + rng.randint(0, room),
                       rng.getrandbits(6) << 17)
        offset = fp32.fma(fp32.negate(a), xc, c)
        if fp32.fma(a, xc, offset) == c:
            return (a, b, offset)


def random_plane(rng, sign):
    return (random_normal(rng, 100, 140), random_normal(rng, 100, 140),
            random_normal(rng, 110, 150) & 0x7FFFFFFF | sign << 31)


# component rows aimed at one pixel's b1 and b2

def truncated_product(a, b):
    """a x b rounded towards zero."""
    nearest = fp32.fma(a, b, 0)
    rest = fp32.fma(a, b, fp32.negate(nearest))
    if rest & 0x7FFFFFFF and fp32.sign_of(rest) != fp32.sign_of(nearest):
        nearest -= 1
    return nearest


def tie_factor(rng, b2):
    """d2 whose exact product with b2 lies halfway between two FP32 values, or None."""
    significand = fp32.fraction_of(b2) | 0x800000
    significand //= significand & -significand
    low = -(-(1 << 24) // significand) | 1
    high = min((1 << 25) // significand, 1 << 24)
    if low >= high:
        return None
    factor = rng.randrange(low, high) | 1
    if factor >= high:
        factor -= 2
    if factor < low:
        return None
    biased = 254 - fp32.exponent_of(b2) + rng.randint(-20, 20)
    if not 1 <= biased <= 254:
        return None
    fraction = (factor << (24 - factor.bit_length())) & 0x7FFFFF
    return make_float(rng.getrandbits(1), biased, fraction)


def scaled_normal(rng, target):
    """Random normal whose product with target lands near 1, within a few binades."""
    biased = 254 - fp32.exponent_of(target) + rng.randint(-12, 12)
    return make_float(rng.getrandbits(1), min(254, max(1, biased)), rng.getrandbits(23))


def arith_components(rng, count, b1, b2):
    """Rows of random components mixed with rows that cancel or round exactly at b1 and b2."""
    finite = all(fp32.exponent_of(value) not in (0, 0xFF) for value in (b1, b2))
    rows = []
    while len(rows) < count:
        pick = rng.randrange(6) if finite else 0
        if pick == 0:
            rows.append((random_normal(rng, 100, 154), random_normal(rng, 100, 154),
                         random_normal(rng, 100, 154)))
        elif pick in (1, 2):
            # v0 takes the top of b1 x d1 away, leaving its low bits
            d1 = scaled_normal(rng, b1)
            v0 = fp32.negate(truncated_product(b1, d1) if pick == 1 else fp32.fma(b1, d1, 0))
            d2 = rng.choice([0, fp32.NEG_ZERO, scaled_normal(rng, b2)])
            rows.append((v0, d1, d2))
        elif pick == 3:
            # zero partial sums of both signs, then a product that is an exact tie
            d2 = tie_factor(rng, b2)
            if d2 is None:
                continue
            rows.append((0, 0, d2))
            rows.append((fp32.NEG_ZERO, fp32.NEG_ZERO ^ (b1 & 0x80000000), d2))
        elif pick == 4:
            rows.append((random_normal(rng, 100, 154), rng.choice([0, fp32.NEG_ZERO]),
                         scaled_normal(rng, b2)))
        else:
            rows.append((rng.choice([0, fp32.NEG_ZERO]), scaled_normal(rng, b1),
                         scaled_normal(rng, b2)))
    return rows[:count]


def arith_triangle(rng, slot):
    """Setup writes and groups of a slot whose planes cancel at its first pixel."""
    x = rng.randrange(2048, 16380) if rng.random() < 0.85 else rng.randrange(0, 2048)
    y = rng.randrange(2048, 16380) if rng.random() < 0.85 else rng.randrange(0, 2048)
    xc, yc = fp32.pixel_centre(x), fp32.pixel_centre(y)
    while True:
        edges = [near_edge_plane(rng, x, y, rng.getrandbits(1)) if rng.random() < 0.75
                 else random_plane(rng, rng.getrandbits(1)) for _ in range(2)]
        inverse_w = (near_edge_plane(rng, x, y, 0, 100, 150) if rng.random() < 0.8
                     else random_plane(rng, 0))
        q = westbury_model.plane(inverse_w, xc, yc)
        if not westbury_model.is_killed(q) or rng.random() < 0.05:
            break
    edge0 = westbury_model.plane(edges[0], xc, yc)
    edge1 = westbury_model.plane(edges[1], xc, yc)
    b1, b2 = westbury_model.barycentrics(edge0, edge1, q)

    count = rng.randint(4, 12)
    rows = {0: edges[0], 1: edges[1], 2: inverse_w}
    for k, row in enumerate(arith_components(rng, count, b1, b2)):
        rows[3 + k] = row

    first = ((x, y, rng.getrandbits(4) | 1), random_quad(rng, (x, y), 6))
    groups = [first] + [(random_quad(rng, (x, y), 6), random_quad(rng, (x, y), 6))
                        for _ in range(rng.randint(0, 2))]
    return setup_records(slot, rows) + group_records(slot, groups)


def case_arith():
    rng = random.Random(0x5EED0109)
    records = []

    # slot 4 fills the queue behind a stalled output, then is rewritten
    records += triangle(rng, 4, 3, 24, random_share=0.0)
    records += triangle(rng, 4, 5, 4)

    # planes and components that cancel at one pixel of each triangle
    for index in range(120):
        records += arith_triangle(rng, alternating_slot(index + 1))
    return records


CASES = [
    ("workload", case_workload),
    ("mixed", case_mixed),
    ("sizes", case_sizes),
    ("kill", case_kill),
    ("edge", case_edge),
    ("random", case_random),
    ("minimum", case_minimum),
    ("reset_after", case_reset_after),
    ("arith", case_arith),
]


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    print("generating fma32 vectors")
    write_lines("fma32_vectors.hex", fma_vectors())
    for name, builder in CASES:
        print("generating case %s" % name)
        write_case(name, builder())
    print("done")


if __name__ == "__main__":
    sys.exit(main())
