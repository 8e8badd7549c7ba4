import math

from collections import namedtuple

from cost_table import BYPASS_COST, bin_cost

# CONTEXT BASES
CTX_LAST_X = 0
CTX_LAST_Y = 18
CTX_CSBF = 36
CTX_SIG = 40
CTX_GT1 = 82
CTX_GT2 = 106
CTX_TSKIP = 112
CTX_COUNT = 114
CTX_BITS = 7
CTX_BEATS = 13

SCAN_DIAGONAL = 0
SCAN_HORIZONTAL = 1
SCAN_VERTICAL = 2

SIG_CTX_4X4 = (0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8)

Bin = namedtuple("Bin", "element context value cost")
Header = namedtuple("Header", "tag log2_size chroma scan bank sdh ts_enable ts_flag")


# SCAN ORDERS

def scan_order(size, scan):
    """Positions (x, y) of a size x size block in scan order."""
    if scan == SCAN_HORIZONTAL:
        return [(x, y) for y in range(size) for x in range(size)]
    if scan == SCAN_VERTICAL:
        return [(x, y) for x in range(size) for y in range(size)]

    order = []
    for diagonal in range(2 * size - 1):
        for x in range(diagonal + 1):
            y = diagonal - x
            if x < size and y < size:
                order.append((x, y))
    return order


def tu_scan(log2_size, scan):
    """Positions of the whole TU in scan order, group by group."""
    groups = scan_order(1 << log2_size, scan)
    inner = scan_order(4, scan)
    return [(4 * gx + x, 4 * gy + y) for gx, gy in groups for x, y in inner]


# BINARIZATION

def bits_msb_first(value, count):
    return [(value >> (count - 1 - i)) & 1 for i in range(count)]


def last_prefix(value):
    if value < 4:
        return value
    prefix = 4
    while last_prefix_min(prefix + 1) <= value:
        prefix += 1
    return prefix


def last_prefix_min(prefix):
    if prefix < 4:
        return prefix
    return (2 + (prefix & 1)) << ((prefix >> 1) - 1)


def exp_golomb(value, order):
    bins = []
    while value >= 1 << order:
        bins.append(1)
        value -= 1 << order
        order += 1
    bins.append(0)
    return bins + bits_msb_first(value, order)


def remaining_bins(value, rice):
    if value < 4 << rice:
        return [1] * (value >> rice) + [0] + bits_msb_first(value, rice)
    return [1] * 4 + exp_golomb(value - (4 << rice), rice + 1)


# RATE OF ONE TU

def tu_bins(levels, log2_size, chroma, scan, sdh, ts_enable, ts_flag, contexts):
    """Every bin that residual coding spends on the TU, in coding order."""
    if scan == 3:
        scan = SCAN_DIAGONAL
    size = 4 << log2_size
    groups_across = 1 << log2_size
    log2_n = log2_size + 2
    bins = []

    def context_bin(element, context, value):
        bins.append(Bin(element, context, value, bin_cost(contexts[context], value)))

    def bypass_bins(element, values):
        for value in values:
            bins.append(Bin(element, None, value, BYPASS_COST))

    positions = tu_scan(log2_size, scan)
    nonzero = [n for n, (x, y) in enumerate(positions) if levels[y][x] != 0]
    if not nonzero:
        return bins
    last_index = nonzero[-1]

    # TRANSFORM SKIP
    if ts_enable and log2_size == 0:
        context_bin("transform_skip_flag", CTX_TSKIP + chroma, ts_flag)

    # LAST POSITION
    last_x, last_y = positions[last_index]
    if scan == SCAN_VERTICAL:
        last_x, last_y = last_y, last_x
    if chroma:
        offset = 15
        shift = log2_n - 2
    else:
        offset = 3 * (log2_n - 2) + ((log2_n - 1) >> 2)
        shift = (log2_n + 1) >> 2
    prefix_max = 2 * log2_n - 1
    suffixes = []
    for element, base, value in (("last_sig_coeff_x_prefix", CTX_LAST_X, last_x),
                                 ("last_sig_coeff_y_prefix", CTX_LAST_Y, last_y)):
        prefix = last_prefix(value)
        for j in range(prefix):
            context_bin(element, base + offset + (j >> shift), 1)
        if prefix < prefix_max:
            context_bin(element, base + offset + (prefix >> shift), 0)
        if prefix > 3:
            suffix_bits = (prefix >> 1) - 1
            suffixes.append((element.replace("prefix", "suffix"),
                             bits_msb_first(value - last_prefix_min(prefix), suffix_bits)))
    for element, values in suffixes:
        bypass_bins(element, values)

    # GROUPS
    group_positions = scan_order(groups_across, scan)
    coded = set()
    for n in nonzero:
        x, y = positions[n]
        coded.add((x >> 2, y >> 2))

    last_group = last_index >> 4
    previous_greater1 = 1
    for i in range(last_group, -1, -1):
        gx, gy = group_positions[i]
        right = int((gx + 1, gy) in coded)
        below = int((gx, gy + 1) in coded)

        infer_dc = False
        if 0 < i < last_group:
            flag = int((gx, gy) in coded)
            context_bin("coded_sub_block_flag", CTX_CSBF + min(right + below, 1) + 2 * chroma, flag)
            if not flag:
                continue
            infer_dc = True

        # significance flags
        start = (last_index & 15) - 1 if i == last_group else 15
        group_nonzero = [last_index & 15] if i == last_group else []
        for k in range(start, -1, -1):
            x, y = positions[16 * i + k]
            value = int(levels[y][x] != 0)
            if k == 0 and infer_dc:
                group_nonzero.append(k)
                continue
            context_bin("sig_coeff_flag", CTX_SIG + 27 * chroma
                        + sig_context(x, y, log2_size, chroma, scan, right, below), value)
            if value:
                group_nonzero.append(k)
                infer_dc = False
        if not group_nonzero:
            continue

        magnitudes = []
        for k in group_nonzero:
            x, y = positions[16 * i + k]
            magnitudes.append(abs(levels[y][x]))

        # greater1 and greater2 flags
        context_set = 0 if (i == 0 or chroma) else 2
        if previous_greater1 == 0:
            context_set += 1
        greater1 = 1
        base_levels = []
        greater2_index = None
        for index, magnitude in enumerate(magnitudes[:8]):
            flag = int(magnitude > 1)
            context_bin("coeff_abs_level_greater1_flag",
                        CTX_GT1 + 4 * context_set + greater1 + 16 * chroma, flag)
            if flag:
                greater1 = 0
                if greater2_index is None:
                    greater2_index = index
            elif 0 < greater1 < 3:
                greater1 += 1
            base_levels.append(1 + flag)
        previous_greater1 = greater1
        if greater2_index is not None:
            flag = int(magnitudes[greater2_index] > 2)
            context_bin("coeff_abs_level_greater2_flag", CTX_GT2 + context_set + 4 * chroma, flag)
            base_levels[greater2_index] += flag

        # signs
        signs = []
        for k in group_nonzero:
            x, y = positions[16 * i + k]
            signs.append(int(levels[y][x] < 0))
        if sdh and group_nonzero[0] - group_nonzero[-1] > 3:
            signs.pop()
        bypass_bins("coeff_sign_flag", signs)

        # remaining levels
        rice = 0
        for index, magnitude in enumerate(magnitudes):
            if index < 8:
                base = base_levels[index]
                threshold = 3 if index == greater2_index else 2
            else:
                base = 1
                threshold = 1
            if base != threshold:
                continue
            bypass_bins("coeff_abs_level_remaining", remaining_bins(magnitude - base, rice))
            if magnitude > 3 << rice:
                rice = min(rice + 1, 4)

    return bins


def sig_context(x, y, log2_size, chroma, scan, right, below):
    if log2_size == 0:
        return SIG_CTX_4X4[4 * y + x]
    if x == 0 and y == 0:
        return 0

    xp = x & 3
    yp = y & 3
    pattern = right + 2 * below
    if pattern == 0:
        context = 2 if xp + yp == 0 else 1 if xp + yp < 3 else 0
    elif pattern == 1:
        context = 2 if yp == 0 else 1 if yp == 1 else 0
    elif pattern == 2:
        context = 2 if xp == 0 else 1 if xp == 1 else 0
    else:
        context = 2

    if not chroma and (x >= 4 or y >= 4):
        context += 3
    if log2_size == 1:
        context += 9 if (chroma or scan == SCAN_DIAGONAL) else 15
    else:
        context += 12 if chroma else 21
    return context


def tu_rate(levels, log2_size, chroma, scan, sdh, ts_enable, ts_flag, contexts):
    """Rate of one TU in 1/256 bit."""
    bins = tu_bins(levels, log2_size, chroma, scan, sdh, ts_enable, ts_flag, contexts)
    return sum(b.cost for b in bins)


def header_rate(levels, header, banks):
    return tu_rate(levels, header.log2_size, header.chroma, header.scan, header.sdh,
                   header.ts_enable, header.ts_flag, banks[header.bank])


# LEVEL BEATS

def pack_info(header, group_x, group_y, last):
    return (header.tag
            | header.log2_size << 16
            | header.chroma << 18
            | header.scan << 19
            | header.bank << 21
            | header.sdh << 22
            | header.ts_enable << 23
            | header.ts_flag << 24
            | group_x << 25
            | group_y << 28
            | last << 31)


def unpack_info(info):
    header = Header(tag=info & 0xFFFF,
                    log2_size=(info >> 16) & 3,
                    chroma=(info >> 18) & 1,
                    scan=(info >> 19) & 3,
                    bank=(info >> 21) & 1,
                    sdh=(info >> 22) & 1,
                    ts_enable=(info >> 23) & 1,
                    ts_flag=(info >> 24) & 1)
    return header, (info >> 25) & 7, (info >> 28) & 7, (info >> 31) & 1


def pack_group(levels, group_x, group_y):
    data = 0
    for y in range(4):
        for x in range(4):
            level = levels[4 * group_y + y][4 * group_x + x]
            if not -32768 <= level <= 32767:
                raise ValueError(f"level {level} does not fit in 16 bits")
            data |= (level & 0xFFFF) << (16 * (4 * y + x))
    return data


def unpack_group(data):
    group = [[0] * 4 for _ in range(4)]
    for y in range(4):
        for x in range(4):
            word = (data >> (16 * (4 * y + x))) & 0xFFFF
            group[y][x] = word - 0x10000 if word & 0x8000 else word
    return group


def tu_beats(levels, header, groups=None):
    """Beats (info, data) of one TU. groups gives the order; raster order by default."""
    groups_across = 1 << header.log2_size
    if groups is None:
        groups = [(gx, gy) for gy in range(groups_across) for gx in range(groups_across)]
    beats = []
    for index, (gx, gy) in enumerate(groups):
        last = int(index == len(groups) - 1)
        beats.append((pack_info(header, gx, gy, last), pack_group(levels, gx, gy)))
    return beats


def assemble_tus(beats):
    """TUs (header, levels) as the level input takes them, with its rules for malformed input."""
    tus = []
    header = None
    for info, data in beats:
        beat_header, gx, gy, last = unpack_info(info)
        if header is None:
            header = beat_header
            size = 4 << header.log2_size
            levels = [[0] * size for _ in range(size)]
        groups_across = 1 << header.log2_size
        if gx < groups_across and gy < groups_across:
            group = unpack_group(data)
            for y in range(4):
                levels[4 * gy + y][4 * gx:4 * gx + 4] = group[y]
        if last:
            tus.append((header, levels))
            header = None
    if header is not None:
        raise ValueError("beats end inside a TU")
    return tus


# CONTEXT BANK IMAGE

def context_beats(contexts):
    if len(contexts) != CTX_COUNT:
        raise ValueError(f"a bank holds {CTX_COUNT} contexts, not {len(contexts)}")
    image = 0
    for k, state in enumerate(contexts):
        if not 0 <= state < 1 << CTX_BITS:
            raise ValueError(f"context {k} state {state} does not fit in 7 bits")
        image |= state << (CTX_BITS * k)
    return [(image >> (64 * b)) & ((1 << 64) - 1) for b in range(CTX_BEATS)]


def contexts_from_beats(beats):
    image = 0
    for b, word in enumerate(beats):
        image |= word << (64 * b)
    return [(image >> (CTX_BITS * k)) & ((1 << CTX_BITS) - 1) for k in range(CTX_COUNT)]


# BIST TIMING

# March C- by element: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up.
MARCH_C_MINUS = (1, 2, 2, 2, 2, 1)
BIST_WORDS = 64
BIST_SETS = 2
BIST_QUIET = 15
BIST_FLUSH = 8


def march_cycles(words=BIST_WORDS):
    return words * sum(MARCH_C_MINUS)


def bist_done_cycles():
    """Cycles from the grant to done: a clear cycle, the march and the flush, for each set of eight SRAMs."""
    return BIST_SETS * (1 + march_cycles() + BIST_FLUSH + 1)


def bist_busy_cycles():
    return bist_done_cycles() + 1


def bist_hold_cycles():
    """Cycles the level inputs are not ready when the core takes a start on an idle block."""
    return BIST_QUIET + 1 + bist_busy_cycles()


def bist_done_read_cycles(core_ns=1.176, reg_ns=10.0):
    """Register cycles from the edge that raises the start write's reg_ack to the first read that must show done.

    The start crosses in at most three core edges, one of them for a late first stage, and the core takes
    BIST_QUIET + 2 more to the grant. done crosses back in at most three register edges, is held at the
    fourth, and the read that sees it is taken at the fifth.
    """
    core_edges = 3 + BIST_QUIET + 2 + bist_done_cycles()
    return math.ceil((core_edges * core_ns + 5 * reg_ns) / reg_ns)
