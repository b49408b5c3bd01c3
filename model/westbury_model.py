# Westbury-BCI transaction model

import fp32

SLOTS = 16
ROWS = 32
COUNTER_MASK = 0xFFFFFFFF


# block state

def new_state():
    """State right after rst_n with unknown coefficient rows."""
    return {
        "rows": [[None] * ROWS for _ in range(SLOTS)],
        "count": [0] * SLOTS,
        "killed_pixels": 0,
        "groups": 0,
    }


def reset(state):
    # rows are SRAM and survive the reset
    state["count"] = [0] * SLOTS
    state["killed_pixels"] = 0
    state["groups"] = 0


def setup_write(state, slot, row, words):
    state["rows"][slot][row] = tuple(words)
    if row == 0:
        state["count"][slot] = 0
    elif row >= 3:
        state["count"][slot] = max(state["count"][slot], row - 2)


# per-pixel arithmetic

def plane(row, xc, yc):
    a, b, c = row
    return fp32.fma(b, yc, fp32.fma(a, xc, c))


def is_killed(q):
    return q & 0x7FFFFFFF == 0 or fp32.sign_of(q) or fp32.exponent_of(q) == 0xFF


def barycentrics(edge0, edge1, q):
    minus_q = fp32.negate(q)
    r0 = fp32.seed(q)
    e = fp32.fma(minus_q, r0, fp32.ONE)
    r1 = fp32.fma(r0, e, r0)
    e = fp32.fma(minus_q, r1, fp32.ONE)
    r2 = fp32.fma(r1, e, r1)
    b1 = fp32.fma(edge0, r2, fp32.NEG_ZERO)
    b2 = fp32.fma(edge1, r2, fp32.NEG_ZERO)
    return b1, b2


def component(b1, b2, row):
    v0, d1, d2 = row
    return fp32.fma(b2, d2, fp32.fma(b1, d1, v0))


def pixel_results(rows, count, x, y):
    """Return (killed, [component results]) of one pixel at integer (x, y)."""
    xc = fp32.pixel_centre(x)
    yc = fp32.pixel_centre(y)
    edge0 = plane(rows[0], xc, yc)
    edge1 = plane(rows[1], xc, yc)
    q = plane(rows[2], xc, yc)
    b1, b2 = barycentrics(edge0, edge1, q)
    values = [component(b1, b2, rows[3 + k]) for k in range(count)]
    return is_killed(q), values


def group_pixels(group):
    """Yield (lane, x, y, covered) for the eight pixels of a group."""
    for lane in range(8):
        quad = lane // 4
        pixel = lane % 4
        x = group["x%d" % quad] + pixel % 2
        y = group["y%d" % quad] + pixel // 2
        covered = (group["cov%d" % quad] >> pixel) & 1
        yield lane, x, y, covered


# one group

def run_group(state, group):
    """Return the output rows of a group as dicts (data, mask, slot, comp, last)."""
    slot = group["slot"]
    count = state["count"][slot]
    if count == 0:
        return []

    rows = state["rows"][slot][:3 + count]
    for index, row in enumerate(rows):
        if row is None:
            raise ValueError("slot %d row %d is read before it is written" % (slot, index))

    lanes = [[0] * count for _ in range(8)]
    mask = 0
    killed = 0
    for lane, x, y, covered in group_pixels(group):
        kill, values = pixel_results(rows, count, x, y)
        if covered and kill:
            killed += 1
        if covered and not kill:
            mask |= 1 << lane
            lanes[lane] = values

    state["killed_pixels"] = (state["killed_pixels"] + killed) & COUNTER_MASK
    state["groups"] = (state["groups"] + 1) & COUNTER_MASK

    output = []
    for k in range(count):
        output.append({
            "data": [lanes[lane][k] for lane in range(8)],
            "mask": mask,
            "slot": slot,
            "comp": k,
            "last": int(k == count - 1),
        })
    return output


# record stream

def run(state, records):
    """Apply records in acceptance order and return every output row."""
    output = []
    for record in records:
        if record["op"] == "setup":
            setup_write(state, record["slot"], record["row"], record["words"])
        elif record["op"] == "quad":
            output.extend(run_group(state, record))
        else:
            raise ValueError("unknown record %r" % (record["op"],))
    return output
