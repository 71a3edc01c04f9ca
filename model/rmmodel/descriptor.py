"""Descriptor fields and range checks."""

from dataclasses import dataclass

MODE_LTE = 0
MODE_BG1 = 1
MODE_BG2 = 2
MODE_RESERVED = 3

CHECK_MODE = 1 << 0
CHECK_QM = 1 << 1
CHECK_E = 1 << 2
CHECK_K = 1 << 3
CHECK_F = 1 << 4
CHECK_NCB = 1 << 5
CHECK_ZC = 1 << 6

NR_NCB_MAX = 25344
TAG_COUNT = 64
OFFSET_MASK = (1 << 24) - 1


@dataclass(frozen=True)
class Descriptor:
    mode: int
    k: int
    f: int
    e: int
    rv: int
    qm: int
    ncb: int
    zc: int = 0
    c_init: int = 0
    first: bool = False
    tag: int = 0

    @property
    def is_lte(self):
        return self.mode == MODE_LTE

    @property
    def is_nr(self):
        return self.mode in (MODE_BG1, MODE_BG2)


# Beat 0 and beat 1 fields as (name, low bit, width)
BEAT0_FIELDS = (
    ("mode", 0, 2),
    ("first", 2, 1),
    ("k", 4, 14),
    ("f", 18, 14),
    ("e", 32, 18),
    ("rv", 50, 2),
    ("qm", 52, 4),
    ("tag", 56, 6),
)
BEAT1_FIELDS = (
    ("ncb", 0, 15),
    ("zc", 16, 9),
    ("c_init", 32, 31),
)


def _pack(desc, fields):
    value = 0
    for name, low, width in fields:
        field = int(getattr(desc, name))
        if not 0 <= field < (1 << width):
            raise ValueError(f"{name} = {field} does not fit in {width} bits")
        value |= field << low
    return value


def _unpack(value, fields):
    return {name: (value >> low) & ((1 << width) - 1) for name, low, width in fields}


def encode(desc):
    return _pack(desc, BEAT0_FIELDS), _pack(desc, BEAT1_FIELDS)


def decode(beat0, beat1):
    fields = _unpack(beat0, BEAT0_FIELDS)
    fields.update(_unpack(beat1, BEAT1_FIELDS))
    fields["first"] = bool(fields["first"])
    return Descriptor(**fields)


def lte_rows(k):
    return (k + 4 + 31) // 32


def nr_systematic_columns(mode):
    return 22 if mode == MODE_BG1 else 10


def nr_columns(mode):
    return 66 if mode == MODE_BG1 else 50


def is_lifting_size(zc):
    if not 2 <= zc <= 384:
        return False
    odd = zc
    while odd % 2 == 0:
        odd //= 2
    return odd <= 15


def check_bits(desc):
    """Return the LAST_DROP bits of a descriptor, 0 when it is accepted.

    The mode-specific checks (bits 3 to 6) apply to LTE and NR descriptors
    only, and the E check (bit 2) only when Qm itself is legal.
    """
    bits = 0
    if desc.mode == MODE_RESERVED:
        bits |= CHECK_MODE

    if desc.qm not in (2, 4, 6, 8):
        bits |= CHECK_QM
    elif desc.e < desc.qm or desc.e % desc.qm != 0:
        bits |= CHECK_E

    if desc.is_lte:
        if not (40 <= desc.k <= 6144 and desc.k % 8 == 0):
            bits |= CHECK_K
        if not (desc.f <= 63 and desc.f < desc.k):
            bits |= CHECK_F
        rows = lte_rows(desc.k)
        if not 32 * rows <= desc.ncb <= 96 * rows:
            bits |= CHECK_NCB

    if desc.is_nr:
        if desc.k != nr_systematic_columns(desc.mode) * desc.zc:
            bits |= CHECK_K
        if not desc.f < desc.k - 2 * desc.zc:
            bits |= CHECK_F
        length = nr_columns(desc.mode) * desc.zc
        if not (desc.k <= desc.ncb <= length and desc.ncb <= NR_NCB_MAX):
            bits |= CHECK_NCB
        if not is_lifting_size(desc.zc):
            bits |= CHECK_ZC

    return bits


def expected_data_beats(desc):
    if desc.is_lte:
        return (3 * (desc.k + 4) + 63) // 64
    return (desc.ncb + 63) // 64


def stream_length(desc):
    if desc.is_lte:
        return 3 * (desc.k + 4)
    return desc.ncb


class TransportBlockOffset:
    """Running bit offset of each accepted block within its transport block."""

    def __init__(self):
        self.total = 0

    def next(self, desc):
        offset = 0 if desc.first else self.total
        self.total = (offset + desc.e) & OFFSET_MASK
        return offset
