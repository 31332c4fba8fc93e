"""Architectural model of Titicaca-VPU."""

import argparse
import math
import os
import random
import struct
import sys
from dataclasses import dataclass, field
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp64  # noqa: E402

REGISTERS = 128
ELEMENTS = 8
BEAT_ELEMENTS = 4
ADDRESS_MASK = (1 << 48) - 1
LINE_MASK = ADDRESS_MASK & ~0x3F
WORD_MASK = (1 << 64) - 1

VFMADD = 0
VFMSUB = 1
VFNMSUB = 2
VFNMADD = 3
VFMUL = 4
VFADD = 5
VFSUB = 6
VFMADD_S = 7
VCMUL_RE = 8
VCMUL_IM = 9
VSHUF = 10
VBCAST = 11
VLD = 12
VST = 13

OP_NAMES = {
    VFMADD: "vfmadd",
    VFMSUB: "vfmsub",
    VFNMSUB: "vfnmsub",
    VFNMADD: "vfnmadd",
    VFMUL: "vfmul",
    VFADD: "vfadd",
    VFSUB: "vfsub",
    VFMADD_S: "vfmadd.s",
    VCMUL_RE: "vcmul.re",
    VCMUL_IM: "vcmul.im",
    VSHUF: "vshuf",
    VBCAST: "vbcast",
    VLD: "vld",
    VST: "vst",
    14: "reserved",
    15: "reserved",
}

ARITHMETIC = range(VFMADD, VCMUL_IM + 1)


class UndefinedRead(Exception):
    pass


@dataclass
class Operation:
    code: int
    vd: int = 0
    vs1: int = 0
    vs2: int = 0
    vs3: int = 0
    mask: int = 0xFF
    rm: int = 0
    sel: int = 0
    tag: int = 0
    scalar: int = 0
    note: str = ""


@dataclass
class StoreBeat:
    address: int
    strobes: int
    data: tuple


@dataclass
class Outcome:
    completions: list = field(default_factory=list)
    store_beats: list = field(default_factory=list)
    load_requests: list = field(default_factory=list)
    registers: list = field(default_factory=list)
    memory: dict = field(default_factory=dict)


def line_address(scalar):
    return scalar & LINE_MASK


class Vpu:
    """Registers and memory in acceptance order. An element never written holds None."""

    def __init__(self, memory=None, registers=None):
        if registers is None:
            self.registers = [[None] * ELEMENTS for _ in range(REGISTERS)]
        else:
            self.registers = [list(vector) for vector in registers]
        self.memory = {}
        for address, line in (memory or {}).items():
            if address & ~LINE_MASK:
                raise ValueError(f"line address {address:x} is not 64-byte aligned")
            self.memory[address] = list(line)
        self.store_beats = []
        self.load_requests = []
        self.count = 0

    def _read(self, register, element):
        value = self.registers[register][element]
        if value is None:
            raise UndefinedRead(
                f"operation {self.count} reads v{register}[{element}] before it was written")
        return value

    def _operands(self, op, i):
        code = op.code
        if code == VFMADD_S:
            return op.scalar, self._read(op.vs2, i), self._read(op.vs3, i)
        if code == VCMUL_RE:
            return self._read(op.vs1, i & 6), self._read(op.vs2, i), self._read(op.vs3, i)
        if code == VCMUL_IM:
            if i & 1:
                swapped = self._read(op.vs2, i - 1)
            else:
                swapped = fp64.negate(self._read(op.vs2, i + 1))
            return self._read(op.vs1, i | 1), swapped, self._read(op.vs3, i)
        a = self._read(op.vs1, i)
        b = self._read(op.vs2, i)
        c = self._read(op.vs3, i)
        if code in (VFNMSUB, VFNMADD):
            a = fp64.negate(a)
        if code in (VFMSUB, VFNMADD):
            c = fp64.negate(c)
        return a, b, c

    def _element(self, op, i):
        if op.code == VFMUL:
            return fp64.mul(self._read(op.vs1, i), self._read(op.vs2, i), op.rm)
        if op.code == VFADD:
            return fp64.add(self._read(op.vs1, i), self._read(op.vs3, i), op.rm)
        if op.code == VFSUB:
            return fp64.sub(self._read(op.vs1, i), self._read(op.vs3, i), op.rm)
        if op.code == VSHUF:
            return self._read(op.vs1, (op.sel >> (3 * i)) & 7), 0
        if op.code == VBCAST:
            return op.scalar & WORD_MASK, 0
        a, b, c = self._operands(op, i)
        return fp64.fma(a, b, c, op.rm)

    def step(self, op):
        enabled = [i for i in range(ELEMENTS) if (op.mask >> i) & 1]
        flags = 0

        if op.code in ARITHMETIC or op.code in (VSHUF, VBCAST):
            results = {}
            for i in enabled:
                value, element_flags = self._element(op, i)
                results[i] = value
                flags |= element_flags
            for i, value in results.items():
                self.registers[op.vd][i] = value

        elif op.code == VLD:
            address = line_address(op.scalar)
            self.load_requests.append(address)
            line = self.memory.get(address, [None] * ELEMENTS)
            for i in enabled:
                self.registers[op.vd][i] = line[i]

        elif op.code == VST:
            address = line_address(op.scalar)
            line = self.memory.setdefault(address, [None] * ELEMENTS)
            data = []
            for i in range(ELEMENTS):
                if i in enabled:
                    data.append(self._read(op.vs1, i))
                    line[i] = data[i]
                else:
                    data.append(self.registers[op.vs1][i])
            for beat in range(2):
                first = beat * BEAT_ELEMENTS
                strobes = (op.mask >> first) & 0xF
                self.store_beats.append(StoreBeat(
                    address | (beat << 5), strobes, tuple(data[first:first + BEAT_ELEMENTS])))

        self.count += 1
        return op.tag, flags


def execute(operations, memory=None, registers=None):
    """Run the operations in order and return what the ports and the register file show."""
    vpu = Vpu(memory, registers)
    completions = [vpu.step(op) for op in operations]
    return Outcome(completions, vpu.store_beats, vpu.load_requests,
                   vpu.registers, vpu.memory)


def as_float(bits):
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


def as_bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def exact_value(bits):
    magnitude, exponent = fp64.unpack(bits)
    value = Fraction(magnitude) * Fraction(2) ** exponent
    return -value if fp64.sign_of(bits) else value


# independent oracle: CPython rounds int/int division correctly to nearest,
# and the directed modes are found from it with nextafter

def _nearest(value):
    try:
        return float(value)
    except OverflowError:
        return math.inf if value > 0 else -math.inf


def _directed(value, rm):
    nearest = _nearest(value)
    if rm == fp64.NEAREST_EVEN:
        result = nearest
    else:
        toward_up = rm == fp64.UP or (rm == fp64.TOWARD_ZERO and value < 0)
        if toward_up:
            if nearest == -math.inf or (not math.isinf(nearest) and Fraction(nearest) < value):
                result = math.nextafter(nearest, math.inf)
            else:
                result = nearest
        else:
            if nearest == math.inf or (not math.isinf(nearest) and Fraction(nearest) > value):
                result = math.nextafter(nearest, -math.inf)
            else:
                result = nearest
    if result == 0:
        result = -0.0 if value < 0 else 0.0
    return result


def oracle_round(value, rm):
    result = _directed(value, rm)
    flags = 0
    if math.isinf(result) or Fraction(result) != value:
        flags |= fp64.INEXACT
    if abs(value) >= Fraction(2) ** 1000:
        scaled = _directed(value / Fraction(2) ** 1100, rm)
        if abs(scaled) >= 2.0 ** -76:
            flags |= fp64.OVERFLOW
    if abs(value) < Fraction(2) ** -1000:
        scaled = _directed(value * Fraction(2) ** 1200, rm)
        if abs(scaled) < 2.0 ** 178 and flags & fp64.INEXACT:
            flags |= fp64.UNDERFLOW
    return as_bits(result), flags


def oracle_fma(a, b, c, rm):
    fa, fb, fc = as_float(a), as_float(b), as_float(c)
    specials = [fp64.is_nan(x) or fp64.is_infinite(x) for x in (a, b, c)]
    if any(specials):
        invalid = any(fp64.is_signalling(x) for x in (a, b, c))
        invalid |= (math.isinf(fa) and fb == 0) or (fa == 0 and math.isinf(fb))
        if invalid or any(math.isnan(x) for x in (fa, fb, fc)):
            return fp64.QUIET_NAN, fp64.INVALID if invalid else 0
        if not math.isinf(fa) and not math.isinf(fb):
            return c, 0
        result = fa * fb + fc
        if math.isnan(result):
            return fp64.QUIET_NAN, fp64.INVALID
        return as_bits(result), 0

    value = exact_value(a) * exact_value(b) + exact_value(c)
    if value != 0:
        return oracle_round(value, rm)
    product_zero = fa == 0 or fb == 0
    if product_zero and fc == 0:
        product_negative = math.copysign(1.0, fa) * math.copysign(1.0, fb) < 0
        addend_negative = math.copysign(1.0, fc) < 0
        if product_negative == addend_negative:
            return (1 << 63 if addend_negative else 0), 0
    return (1 << 63 if rm == fp64.DOWN else 0), 0


def oracle_mul(a, b, rm):
    fa, fb = as_float(a), as_float(b)
    invalid = fp64.is_signalling(a) or fp64.is_signalling(b)
    if invalid or math.isnan(fa) or math.isnan(fb):
        return fp64.QUIET_NAN, fp64.INVALID if invalid else 0
    if math.isinf(fa) or math.isinf(fb) or fa == 0 or fb == 0:
        result = fa * fb
        if math.isnan(result):
            return fp64.QUIET_NAN, fp64.INVALID
        return as_bits(result), 0
    return oracle_round(exact_value(a) * exact_value(b), rm)


def random_pattern(generator):
    kind = generator.randrange(10)
    sign = generator.getrandbits(1) << 63
    fraction = generator.getrandbits(52)
    if kind == 0:
        return generator.getrandbits(64)
    if kind == 1:
        return sign | generator.choice([0, fp64.INFINITY, fp64.QUIET_NAN, 0x7FF0000000000001,
                                        fp64.LARGEST, 1, fp64.FRACTION_MASK, fp64.HIDDEN_BIT,
                                        fp64.ONE])
    if kind == 2:
        return sign | fraction
    if kind == 3:
        return sign | (generator.randrange(1, 60) << 52) | fraction
    if kind == 4:
        return sign | (generator.randrange(1990, 2047) << 52) | fraction
    if kind == 5:
        return sign | (generator.randrange(0, 2047) << 52) | generator.choice(
            [0, 1, fp64.FRACTION_MASK, fraction & ~0xFFFFFFF])
    return sign | (generator.randrange(900, 1150) << 52) | fraction


def cancelling_addend(generator, a, b):
    product = as_float(a) * as_float(b)
    if math.isnan(product) or math.isinf(product):
        return random_pattern(generator)
    near = as_bits(-product)
    offset = generator.randrange(-3, 4)
    candidate = (near & ~fp64.SIGN_BIT) + offset
    if candidate < 0 or candidate >= fp64.INFINITY:
        return near
    return (near & fp64.SIGN_BIT) | candidate


def check_fp64_random(count, seed):
    generator = random.Random(seed)
    failures = []
    for index in range(count):
        a = random_pattern(generator)
        b = random_pattern(generator)
        if index % 3 == 0:
            c = cancelling_addend(generator, a, b)
        else:
            c = random_pattern(generator)
        if index % 5 == 0:
            # exponents that land the product near the subnormal range
            a = (a & ~(0x7FF << 52)) | (generator.randrange(400, 600) << 52)
            b = (b & ~(0x7FF << 52)) | (generator.randrange(400, 600) << 52)
        rm = index % 4
        got = fp64.fma(a, b, c, rm)
        want = oracle_fma(a, b, c, rm)
        if got != want:
            failures.append(f"fma {a:016x} {b:016x} {c:016x} rm {rm}: "
                            f"model {got[0]:016x}/{got[1]:02x} oracle {want[0]:016x}/{want[1]:02x}")

        got = fp64.mul(a, b, rm)
        want = oracle_mul(a, b, rm)
        if got != want:
            failures.append(f"mul {a:016x} {b:016x} rm {rm}: "
                            f"model {got[0]:016x}/{got[1]:02x} oracle {want[0]:016x}/{want[1]:02x}")

        # float multiply and add round to nearest even, as the model must
        fa, fb, fc = as_float(a), as_float(b), as_float(c)
        for name, got, value in (("mul", fp64.mul(a, b, 0), fa * fb),
                                 ("add", fp64.add(a, c, 0), fa + fc),
                                 ("sub", fp64.sub(a, c, 0), fa - fc)):
            want_bits = fp64.QUIET_NAN if math.isnan(value) else as_bits(value)
            if got[0] != want_bits:
                failures.append(f"{name} {a:016x} {b if name == 'mul' else c:016x}: "
                                f"model {got[0]:016x} float {want_bits:016x}")
    return failures


def read_known_cases(path):
    cases = []
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            text = raw.split("#", 1)[0].split()
            if not text:
                continue
            operation, a, b, c, rm, result, flags = text
            cases.append((number, operation, int(a, 16), int(b, 16),
                          None if c == "-" else int(c, 16), int(rm),
                          int(result, 16), int(flags, 16)))
    return cases


def check_fp64_known(path):
    failures = []
    cases = read_known_cases(path)
    if not cases:
        return [f"{path}: no cases"]
    for number, operation, a, b, c, rm, result, flags in cases:
        if operation == "fma":
            got = fp64.fma(a, b, c, rm)
            oracle = oracle_fma(a, b, c, rm)
        elif operation == "mul":
            got = fp64.mul(a, b, rm)
            oracle = oracle_mul(a, b, rm)
        elif operation == "add":
            got = fp64.add(a, b, rm)
            oracle = oracle_fma(a, fp64.ONE, b, rm)
        elif operation == "sub":
            got = fp64.sub(a, b, rm)
            oracle = oracle_fma(a, fp64.ONE, fp64.negate(b), rm)
        else:
            failures.append(f"{path}:{number}: unknown operation {operation}")
            continue
        if got != (result, flags):
            failures.append(f"{path}:{number}: model {got[0]:016x}/{got[1]:02x} "
                            f"expected {result:016x}/{flags:02x}")
        if oracle is not None and oracle != (result, flags):
            failures.append(f"{path}:{number}: oracle {oracle[0]:016x}/{oracle[1]:02x} "
                            f"expected {result:016x}/{flags:02x}")
    return failures


def check_unit():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got!r}, expected {want!r}")

    ones = [as_bits(1.0)] * ELEMENTS
    image = {
        0x1000: [as_bits(float(i + 1)) for i in range(ELEMENTS)],
        0x1040: [as_bits(float(x)) for x in (3, 4, 1, 2, 7, 8, 5, 6)],
        0x1080: [0x7FF0000000000001, 0xFFF4000000000123, fp64.QUIET_NAN | 0x55,
                 0x8000000000000000, 1, fp64.INFINITY, as_bits(-2.5), fp64.LARGEST],
    }

    # complex multiply: (1+2i)(3+4i) = -5+10i, (5+6i)(7+8i) = -13+82i
    program = [
        Operation(VLD, vd=1, scalar=0x1000 | 0x3F, tag=1),
        Operation(VLD, vd=2, scalar=0xFFFF_0000_0000_1040, tag=2),
        Operation(VBCAST, vd=3, scalar=0, tag=3),
        Operation(VCMUL_RE, vd=4, vs1=1, vs2=2, vs3=3, tag=4),
        Operation(VCMUL_IM, vd=4, vs1=1, vs2=2, vs3=4, tag=5),
    ]
    outcome = execute(program, image)
    expect("vcmul", outcome.registers[4],
           [as_bits(x) for x in (-5.0, 10.0, -5.0, 10.0, -13.0, 82.0, -13.0, 82.0)])
    expect("load requests", outcome.load_requests, [0x1000, 0x1040])
    expect("tags", [tag for tag, _ in outcome.completions], [1, 2, 3, 4, 5])

    # vcmul.im negates vs2[i+1] even when it is a NaN
    outcome = execute([
        Operation(VLD, vd=5, scalar=0x1080),
        Operation(VBCAST, vd=6, scalar=as_bits(1.0)),
        Operation(VCMUL_IM, vd=7, vs1=6, vs2=5, vs3=6, mask=0x01, tag=9),
    ], image, [ones] * REGISTERS)
    expect("vcmul.im snan", outcome.completions[-1], (9, fp64.INVALID))

    # shuffle copies NaN payloads and signs bit for bit
    reverse = sum((7 - i) << (3 * i) for i in range(ELEMENTS))
    outcome = execute([
        Operation(VLD, vd=8, scalar=0x1080),
        Operation(VSHUF, vd=9, vs1=8, sel=reverse, tag=7),
        Operation(VSHUF, vd=10, vs1=8, sel=0, mask=0xF0),
    ], image, [ones] * REGISTERS)
    expect("vshuf", outcome.registers[9], list(reversed(image[0x1080])))
    expect("vshuf flags", outcome.completions[1], (7, 0))
    expect("vshuf mask", outcome.registers[10], ones[:4] + [image[0x1080][0]] * 4)

    # flags are counted only over enabled elements
    outcome = execute([
        Operation(VLD, vd=8, scalar=0x1080),
        Operation(VFMUL, vd=11, vs1=8, vs2=8, mask=0x80, tag=1),
        Operation(VFMUL, vd=11, vs1=8, vs2=8, mask=0x40, tag=2),
        Operation(VFMUL, vd=11, vs1=8, vs2=8, mask=0x01, tag=3),
        Operation(VFMUL, vd=12, vs1=8, vs2=8, mask=0x00, tag=4),
        Operation(VFMUL, vd=13, vs1=8, vs2=8, mask=0x10, rm=fp64.UP, tag=5),
    ], image, [ones] * REGISTERS)
    expect("mask flags", [flags for _, flags in outcome.completions],
           [0, fp64.OVERFLOW | fp64.INEXACT, 0, fp64.INVALID, 0,
            fp64.UNDERFLOW | fp64.INEXACT])
    expect("mask zero", outcome.registers[12], ones)
    expect("mask merge", outcome.registers[11],
           [fp64.QUIET_NAN] + ones[1:6] + [as_bits(6.25), fp64.INFINITY])
    expect("underflow up", outcome.registers[13][4], 1)

    # signed zeros of multiply and add in round down
    outcome = execute([
        Operation(VBCAST, vd=20, scalar=as_bits(1.0)),
        Operation(VBCAST, vd=21, scalar=0),
        Operation(VBCAST, vd=22, scalar=1 << 63),
        Operation(VBCAST, vd=23, scalar=as_bits(-1.0)),
        Operation(VFMUL, vd=24, vs1=20, vs2=21, rm=fp64.DOWN),
        Operation(VFMADD, vd=25, vs1=20, vs2=21, vs3=22, rm=fp64.DOWN),
        Operation(VFADD, vd=26, vs1=20, vs3=23, rm=fp64.DOWN),
        Operation(VFSUB, vd=27, vs1=20, vs3=20, rm=fp64.NEAREST_EVEN),
        Operation(VFNMADD, vd=28, vs1=21, vs2=20, vs3=21, rm=fp64.UP),
    ])
    expect("vfmul +0", outcome.registers[24][0], 0)
    expect("vfmadd x*0-0 down", outcome.registers[25][0], 1 << 63)
    expect("vfadd 1-1 down", outcome.registers[26][0], 1 << 63)
    expect("vfsub 1-1", outcome.registers[27][0], 0)
    expect("vfnmadd -0-0", outcome.registers[28][0], 1 << 63)

    # scalar multiplicand
    outcome = execute([
        Operation(VBCAST, vd=30, scalar=as_bits(3.0)),
        Operation(VFMADD_S, vd=31, vs2=30, vs3=30, scalar=as_bits(0.5), vs1=127),
    ])
    expect("vfmadd.s", outcome.registers[31], [as_bits(4.5)] * ELEMENTS)

    # stores: beats, strobes, and forwarding to a younger load
    outcome = execute([
        Operation(VLD, vd=1, scalar=0x1000),
        Operation(VLD, vd=2, scalar=0x1040),
        Operation(VST, vs1=2, scalar=0x1000, mask=0x0A),
        Operation(VBCAST, vd=5, scalar=as_bits(9.0)),
        Operation(VST, vs1=5, scalar=0x1000 | 0x20, mask=0x08),
        Operation(VST, vs1=2, scalar=0x2000, mask=0x00),
        Operation(VLD, vd=3, scalar=0x1000, mask=0xFE),
        Operation(14, vd=3, vs1=1, tag=60),
    ], image, [ones] * REGISTERS)
    expect("beat addresses", [beat.address for beat in outcome.store_beats],
           [0x1000, 0x1020, 0x1000, 0x1020, 0x2000, 0x2020])
    expect("beat strobes", [beat.strobes for beat in outcome.store_beats],
           [0xA, 0x0, 0x8, 0x0, 0x0, 0x0])
    expect("beat data", outcome.store_beats[0].data, tuple(image[0x1040][:4]))
    merged = list(image[0x1000])
    merged[1] = image[0x1040][1]
    merged[3] = as_bits(9.0)
    expect("forwarding", outcome.registers[3], [ones[0]] + merged[1:])
    expect("reserved", outcome.completions[-1], (60, 0))
    expect("reserved writes nothing", outcome.registers[3][0], ones[0])
    expect("memory", outcome.memory[0x2000], [None] * ELEMENTS)

    # a read of an element never written is refused
    try:
        execute([Operation(VFADD, vd=1, vs1=2, vs3=3)])
        failures.append("undefined read: no error")
    except UndefinedRead:
        pass
    return failures


def selftest():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    known = os.path.join(root, "tests", "cases", "fp64_known.txt")
    groups = [
        ("fp64 known cases", lambda: check_fp64_known(known)),
        ("fp64 against oracle", lambda: check_fp64_random(40000, 1)),
        ("unit operations", check_unit),
    ]

    import gen_cases  # noqa: E402
    groups.append(("generated cases current", gen_cases.check_current))

    failed = 0
    for name, check in groups:
        failures = check()
        status = "FAIL" if failures else "ok"
        print(f"{status:4} {name}")
        for line in failures[:20]:
            print(f"     {line}")
        if len(failures) > 20:
            print(f"     ... {len(failures) - 20} more")
        failed += bool(failures)
    print(f"{len(groups) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
