import os
import re
from collections import namedtuple

# CONSTANTS
# These mirror rtl/mpc_pkg.sv, and the self-test fails when the two differ.
STAGES = 12
STREAMS = 8
LAMBDA_SHIFT = 8
ENERGY_FLOOR = 0x0000_1000
ENERGY_INIT = 0x0000_1000
LADDER_SHIFT = 17
CM_R2 = 0x2000
QUALITY_SHIFT = 4
W0_INIT = 0x4000
G_ONE = 0x8000

MASK16 = 0xFFFF
MASK32 = 0xFFFF_FFFF

Loop = namedtuple("Loop", "f b g y")
Context = namedtuple("Context", "kf kb F B w bd")


# NUMBER FORMATS
def sat16(value):
    return max(-32768, min(32767, value))


def satu32(value):
    return max(0, min(MASK32, value))


def rnd(value, shift):
    assert shift >= 1
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def mag2(a):
    return a[0] * a[0] + a[1] * a[1]


def crnd(product, shift):
    return (rnd(product[0], shift), rnd(product[1], shift))


def csat_rnd(product, shift):
    return (sat16(rnd(product[0], shift)), sat16(rnd(product[1], shift)))


def cadd_sat(a, b):
    return (sat16(a[0] + b[0]), sat16(a[1] + b[1]))


def to_signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def pack(c):
    return ((c[0] & MASK16) << 16) | (c[1] & MASK16)


def unpack(word):
    return (to_signed16(word >> 16), to_signed16(word))


# RECIPROCAL
def _seed_table():
    table = [min(65535, ((1 << 23) // (64 + i) + 1) // 2) for i in range(64)]
    table.append(32768)
    return table


RECIP_SEED = _seed_table()
RECIP_SLOPE = [RECIP_SEED[i] - RECIP_SEED[i + 1] for i in range(64)]


def clz32(value):
    return 32 - value.bit_length()


def recip(energy):
    floored = max(energy & MASK32, ENERGY_FLOOR)
    shift = clz32(floored)
    normal = (floored << shift) & MASK32
    index = (normal >> 25) & 0x3F
    fraction = (normal >> 15) & 0x3FF
    mant = RECIP_SEED[index] - ((RECIP_SLOPE[index] * fraction) >> 10)
    return mant & MASK16, shift & 0x1F


# LATTICE STAGE
def stage(loop_in, context, e):
    f, b, g, y = loop_in
    kf, kb, F, B, w, bd = context

    # errors and ladder output
    f1 = cadd_sat(f, crnd(cmul(kf, bd), 15))
    b1 = cadd_sat(bd, crnd(cmul(kb, f), 15))
    y1 = cadd_sat(y, crnd(cmul(w, b), 14))

    # energies
    pb = mag2(b)
    pf = mag2(f)
    Bn = satu32(B - (B >> LAMBDA_SHIFT) + (pb >> 6))
    Fn = satu32(F - (F >> LAMBDA_SHIFT) + (pf >> 6))
    mB, zB = recip(Bn)
    mF, zF = recip(Fn)

    # conversion factor
    hb = min(MASK16, ((pb >> 6) << zB) >> 16)
    gh = min(MASK16, (g * hb) >> 15)
    g1 = max(0, g - ((gh * mB) >> 16))

    # reflection coefficients
    sB = (g * mB) >> 16
    sF = (g * mF) >> 16
    Pf = csat_rnd(cmul(f1, conj(bd)), 15)
    Pb = csat_rnd(cmul(b1, conj(f)), 15)
    kf2 = (sat16(kf[0] - rnd(Pf[0] * sB, 22 - zB)), sat16(kf[1] - rnd(Pf[1] * sB, 22 - zB)))
    kb2 = (sat16(kb[0] - rnd(Pb[0] * sF, 22 - zF)), sat16(kb[1] - rnd(Pb[1] * sF, 22 - zF)))

    # ladder coefficient
    step = cmul(e, conj(bd))
    w2 = (sat16(w[0] - rnd(step[0], LADDER_SHIFT)), sat16(w[1] - rnd(step[1], LADDER_SHIFT)))

    return Loop(f1, b1, g1, y1), Context(kf2, kb2, Fn, Bn, w2, b)


def initial_context(stage_index):
    w = (W0_INIT, 0) if stage_index == 0 else (0, 0)
    return Context((0, 0), (0, 0), ENERGY_INIT, ENERGY_INIT, w, (0, 0))


# CM ERROR AND DISCRIMINATOR
def cm_disc(y, yp, q):
    py = mag2(y)
    d = sat16(rnd(py, 15) - CM_R2)
    e = (sat16(rnd(y[0] * d, 15)), sat16(rnd(y[1] * d, 15)))

    c = cmul(y, conj(yp))
    ci = sat16(rnd(c[1], 15))
    my, zy = recip(py >> 6)
    mpx = sat16(rnd(ci * my, 23 - zy))

    q2 = min(MASK16, q - (q >> QUALITY_SHIFT) + (abs(d) >> QUALITY_SHIFT))
    return e, mpx, q2


# STREAM AND CHIP
class Stream:
    def __init__(self):
        self.clear()

    def clear(self):
        self.contexts = [initial_context(s) for s in range(STAGES)]
        self.yp = (0, 0)
        self.q = 0
        self.e = (0, 0)
        self.last_y = (0, 0)

    def run_lattice(self, x):
        loop = Loop(x, x, G_ONE, (0, 0))
        for s in range(STAGES):
            loop, self.contexts[s] = stage(loop, self.contexts[s], self.e)
        return loop.y

    def step(self, x):
        if isinstance(x, int):
            x = unpack(x)
        y = self.run_lattice(x)
        self.e, mpx, self.q = cm_disc(y, self.yp, self.q)
        self.yp = y
        self.last_y = y
        return ((mpx & MASK16) << 16) | self.q


class Chip:
    def __init__(self):
        self.streams = [Stream() for _ in range(STREAMS)]

    def clear(self):
        for stream in self.streams:
            stream.clear()

    def step(self, frame):
        return [stream.step(word) for stream, word in zip(self.streams, frame)]

    def cm_errors(self):
        return [pack(stream.e) for stream in self.streams]


# SELF-TEST
def package_constants(path):
    constants = {}
    with open(path) as handle:
        for name, literal in re.findall(r"localparam\b[^=;]*?\b(\w+)\s*=\s*([^;]+);", handle.read()):
            literal = literal.strip().replace("_", "")
            sized = re.fullmatch(r"\d+'s?([hdb])([0-9a-fA-F]+)", literal)
            if sized:
                constants[name] = int(sized.group(2), {"h": 16, "d": 10, "b": 2}[sized.group(1)])
            elif literal.isdigit():
                constants[name] = int(literal)
    return constants


if __name__ == "__main__":
    package = package_constants(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "mpc_pkg.sv"))
    for name in ("STAGES", "STREAMS", "LAMBDA_SHIFT", "ENERGY_FLOOR", "ENERGY_INIT", "LADDER_SHIFT", "CM_R2",
                 "QUALITY_SHIFT", "W0_INIT", "G_ONE"):
        assert package.get(name) == globals()[name], f"{name}: package {package.get(name)}, model {globals()[name]}"

    assert RECIP_SEED[0] == 65535 and RECIP_SEED[1] == 64528 and RECIP_SEED[63] == 33026
    assert recip(0) == recip(ENERGY_FLOOR) == (65535, 19)
    assert recip(1 << 24) == (65535, 7)
    assert recip(3 << 23) == (43691, 7)
    assert recip(MASK32) == (32769, 0)
    for energy in (ENERGY_FLOOR, 12345678, 1 << 24, 3 << 27, 0xDEADBEEF):
        m, z = recip(energy)
        exact = 2.0**24 / energy
        assert abs(m / 65536 * 2.0 ** (z - 7) / exact - 1) < 2e-4, energy

    assert rnd(-3, 1) == -1 and rnd(-1, 1) == 0 and rnd(5, 2) == 1 and rnd(6, 2) == 2
    assert cmul((-32768, -32768), conj((-32768, -32768))) == (1 << 31, 0)
    assert unpack(pack((-5, 32767))) == (-5, 32767)

    stream = Stream()
    words = [stream.step(0) for _ in range(4)]
    assert words == [0x0000_0200, 0x0000_03E0, 0x0000_05A2, 0x0000_0748], [hex(w) for w in words]

    stream.clear()
    x = (8192, 0)
    first = stream.step(x)
    assert stream.last_y == x, stream.last_y
    assert first == 0x0000_0180, hex(first)

    chip = Chip()
    frame = [pack((4096 * (s + 1), -2048 * s)) for s in range(STREAMS)]
    outputs = [chip.step(frame) for _ in range(8)]
    assert all(0 <= word <= MASK32 for row in outputs for word in row)
    print("mpc_model self-test passed")
