# TRANSFORM
MATRIX = [
    [8, 8, 8, 8, 8, 8, 8, 8],
    [10, 9, 6, 2, -2, -6, -9, -10],
    [10, 4, -4, -10, -10, -4, 4, 10],
    [9, -2, -10, -6, 6, 10, 2, -9],
    [8, -8, -8, 8, 8, -8, -8, 8],
    [6, -10, 2, 9, -9, -2, 10, -6],
    [4, -10, 10, -4, -4, 10, -10, 4],
    [2, -6, 9, -10, 10, -9, 6, -2],
]
ROW_NORM = [512, 442, 464, 442, 512, 442, 464, 442]
ROW_CLASS = [0, 1, 2, 1, 0, 1, 2, 1]

# QUANTIZATION
CLASS_PAIR = {(0, 0): 0, (0, 1): 1, (0, 2): 2, (1, 1): 3, (1, 2): 4, (2, 2): 5}
QUANT_SCALE = [
    [8192, 7512, 6889, 6317, 5793, 5312, 4871, 4467],
    [9489, 8702, 7980, 7317, 6710, 6153, 5642, 5174],
    [9039, 8289, 7602, 6970, 6392, 5862, 5375, 4929],
    [10992, 10080, 9244, 8476, 7773, 7128, 6536, 5994],
    [10471, 9602, 8806, 8074, 7405, 6790, 6226, 5710],
    [9975, 9147, 8388, 7692, 7054, 6468, 5931, 5439],
]
DEQUANT_SCALE = [256, 279, 304, 332, 362, 395, 431, 470]
LEVEL_MAX = 2047
COEFFICIENT_MAX = 16383

# Quantizer table row of each coefficient position
POSITION_PAIR = [
    CLASS_PAIR[tuple(sorted((ROW_CLASS[p >> 3], ROW_CLASS[p & 7])))]
    for p in range(64)
]

# SCANS
ZIGZAG = [
    0, 1, 8, 16, 9, 2, 3, 10,
    17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34,
    27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36,
    29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46,
    53, 60, 61, 54, 47, 55, 62, 63,
]
FIELD_SCAN = [
    0, 8, 16, 1, 9, 24, 32, 17,
    2, 25, 40, 48, 56, 33, 10, 3,
    18, 41, 49, 57, 26, 11, 4, 19,
    34, 42, 50, 58, 27, 12, 5, 20,
    35, 43, 51, 59, 28, 13, 6, 21,
    36, 44, 52, 60, 29, 14, 22, 37,
    45, 53, 61, 30, 7, 15, 38, 46,
    54, 62, 23, 31, 39, 47, 55, 63,
]

# RATE CONTEXTS
RUN_WEIGHT = [16, 8, 6, 4, 3, 2, 2]
GOLOMB_ORDER = [0, 0, 1, 1, 2, 2, 3]
END_OF_BLOCK = [1, 2, 2, 3, 3, 4, 4]
MODE_BITS = 2

# PACKETS
TYPE_NULL = 0
TYPE_CONFIG = 1
TYPE_SOURCE = 2
INPUT_LENGTH = {TYPE_NULL: 1, TYPE_CONFIG: 9, TYPE_SOURCE: 97}

TYPE_LUMA = 1
TYPE_CHROMA = 2
TYPE_PICTURE = 3
TYPE_CORE_RESTART = 4
TYPE_FABRIC_RESTART = 5
TYPE_ABORT = 15

HEADER_COST_MAX = (1 << 28) - 1
PICTURE_COST_MASK = (1 << 48) - 1

LUMA_MODES = 5
CHROMA_MODES = 4


def clip(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


# EDGES AND PREDICTION

def _top_edge(top, avail_top_right):
    top = list(top)
    if len(top) < 16 or not avail_top_right:
        top = top[:8] + [top[7]] * 8
    return top


def filter_edges(top, left, corner, avail_corner):
    """Return (tf, lf, cf). top has 16 samples, or 8 to be extended with
    top[7]. Both tf and lf have 16 entries, lf[8..15] repeating lf[7]."""
    top = _top_edge(top, True)
    left = list(left[:8])

    before = corner if avail_corner else top[0]
    padded = [before] + top + [top[15]]
    tf = [(padded[i] + 2 * padded[i + 1] + padded[i + 2] + 2) >> 2 for i in range(16)]

    before = corner if avail_corner else left[0]
    padded = [before] + left + [left[7]]
    lf = [(padded[j] + 2 * padded[j + 1] + padded[j + 2] + 2) >> 2 for j in range(8)]
    lf = lf + [lf[7]] * 8

    cf = (top[0] + 2 * corner + left[0] + 2) >> 2
    return tf, lf, cf


def _predict_dc(tf, lf, avail_top, avail_left):
    if avail_top and avail_left:
        return [[(tf[x] + lf[y]) >> 1 for x in range(8)] for y in range(8)]
    if avail_top:
        return [[tf[x] for x in range(8)] for y in range(8)]
    if avail_left:
        return [[lf[y] for x in range(8)] for y in range(8)]
    return [[128] * 8 for y in range(8)]


def predict_luma(mode, top, left, corner, avail_top, avail_left, avail_top_right):
    """Luma prediction P[y][x] of mode 0 to 4. top has 16 samples (or 8)."""
    top = _top_edge(top, avail_top_right)
    if mode == 0:
        return [top[:8] for y in range(8)]
    if mode == 1:
        return [[left[y]] * 8 for y in range(8)]

    tf, lf, cf = filter_edges(top, left, corner, avail_top and avail_left)
    if mode == 2:
        return _predict_dc(tf, lf, avail_top, avail_left)
    if mode == 3:
        return [[(tf[x + y + 1] + lf[x + y + 1]) >> 1 for x in range(8)] for y in range(8)]
    if mode == 4:
        rows = []
        for y in range(8):
            row = []
            for x in range(8):
                if x > y:
                    row.append(tf[x - y - 1])
                elif y > x:
                    row.append(lf[y - x - 1])
                else:
                    row.append(cf)
            rows.append(row)
        return rows
    raise ValueError("luma mode %d" % mode)


def predict_chroma(mode, top, left, corner, avail_top, avail_left):
    """Chroma prediction P[y][x] of mode 0 (DC), 1 (horizontal), 2 (vertical)
    or 3 (plane)."""
    top = _top_edge(top[:8], False)
    if mode == 0:
        tf, lf, cf = filter_edges(top, left, corner, avail_top and avail_left)
        return _predict_dc(tf, lf, avail_top, avail_left)
    if mode == 1:
        return [[left[y]] * 8 for y in range(8)]
    if mode == 2:
        return [top[:8] for y in range(8)]
    if mode == 3:
        extended_top = [corner] + top[:8]
        extended_left = [corner] + list(left[:8])
        ih = sum((k + 1) * (extended_top[5 + k] - extended_top[3 - k]) for k in range(4))
        iv = sum((k + 1) * (extended_left[5 + k] - extended_left[3 - k]) for k in range(4))
        a = 16 * (left[7] + top[7])
        b = (17 * ih + 16) >> 5
        c = (17 * iv + 16) >> 5
        return [[clip((a + b * (x - 3) + c * (y - 3) + 16) >> 5, 0, 255) for x in range(8)]
                for y in range(8)]
    raise ValueError("chroma mode %d" % mode)


def luma_usable(mode, avail_top, avail_left):
    return (avail_top, avail_left, True, avail_top and avail_left, avail_top and avail_left)[mode]


def chroma_usable(mode, avail_top, avail_left):
    return (True, avail_left, avail_top, avail_top and avail_left)[mode]


# TRANSFORM AND QUANTIZATION

def forward_transform(residual):
    """F[u][k] of the residual R[y][x]."""
    rows = []
    for y in range(8):
        line = residual[y]
        rows.append([(sum(basis[x] * line[x] for x in range(8)) + 2) >> 2 for basis in MATRIX])
    return [[(sum(basis[y] * rows[y][k] for y in range(8)) + 16) >> 5 for k in range(8)]
            for basis in MATRIX]


def quantize(coefficients, qp, weights):
    """Levels L[u][k] of F[u][k]."""
    q = qp % 8
    shift = 15 + qp // 8
    bias = (1 << shift) // 3
    levels = []
    for u in range(8):
        row = []
        for k in range(8):
            value = coefficients[u][k]
            p = 8 * u + k
            reciprocal = 4096 // (weights[p] or 1)
            scaled = ((abs(value) * reciprocal) >> 8) * QUANT_SCALE[POSITION_PAIR[p]][q]
            magnitude = min((scaled + bias) >> shift, LEVEL_MAX)
            row.append(-magnitude if value < 0 else magnitude)
        levels.append(row)
    return levels


def dequantize(levels, qp, weights):
    """Coefficients G[u][k] of L[u][k]."""
    scale = DEQUANT_SCALE[qp % 8]
    exponent = qp // 8
    result = []
    for u in range(8):
        row = []
        for k in range(8):
            level = levels[u][k]
            weight = weights[8 * u + k] or 1
            magnitude = min((((abs(level) * weight * scale) << exponent) + 512) >> 10,
                            COEFFICIENT_MAX)
            row.append(-magnitude if level < 0 else magnitude)
        result.append(row)
    return result


def inverse_transform(coefficients):
    """Residual E[y][x] of G[u][k], clipped to -256..255."""
    columns = []
    for y in range(8):
        columns.append([clip((sum(MATRIX[u][y] * coefficients[u][k] for u in range(8)) + 4) >> 3,
                             -32768, 32767) for k in range(8)])
    return [[clip((sum(MATRIX[k][x] * columns[y][k] for k in range(8)) + 128) >> 8, -256, 255)
             for x in range(8)] for y in range(8)]


# RATE

def context_of(largest):
    if largest <= 2:
        return largest
    if largest <= 4:
        return 3
    if largest <= 7:
        return 4
    if largest <= 10:
        return 5
    return 6


def golomb_length(value, order):
    return 2 * (((value >> order) + 1).bit_length() - 1) + 1 + order


def rate(levels, field):
    """Bits of the symbols and the end of block of L[u][k], without mode bits."""
    scan = FIELD_SCAN if field else ZIGZAG
    sequence = [levels[p >> 3][p & 7] for p in scan]
    positions = [n for n in range(64) if sequence[n]]

    bits = 0
    largest = 0
    for j in range(len(positions) - 1, -1, -1):
        n = positions[j]
        below = positions[j - 1] if j else -1
        run = n - below - 1
        magnitude = abs(sequence[n])
        context = context_of(largest)
        code = run + RUN_WEIGHT[context] * (magnitude - 1)
        bits += golomb_length(code, GOLOMB_ORDER[context]) + 1
        largest = max(largest, magnitude)
    return bits + END_OF_BLOCK[context_of(largest)]


# COST

def ssd(source, recon):
    return sum((s - r) ** 2 for s_row, r_row in zip(source, recon) for s, r in zip(s_row, r_row))


def cost(distortion, rate_bits_with_mode, lam):
    return 16 * distortion + lam * rate_bits_with_mode


def code_block(source, prediction, qp, weights, field):
    """Run one block through the datapath: (levels, recon, ssd, rate)."""
    residual = [[s - p for s, p in zip(s_row, p_row)] for s_row, p_row in zip(source, prediction)]
    levels = quantize(forward_transform(residual), qp, weights)
    error = inverse_transform(dequantize(levels, qp, weights))
    recon = [[clip(p + e, 0, 255) for p, e in zip(p_row, e_row)]
             for p_row, e_row in zip(prediction, error)]
    return levels, recon, ssd(source, recon), rate(levels, field)


def luma_candidates(source, top, left, corner, avail_top, avail_left, avail_top_right,
                    qp, weights, lam, field):
    """Every luma mode of one block as a dict, in mode order."""
    candidates = []
    for mode in range(LUMA_MODES):
        prediction = predict_luma(mode, top, left, corner, avail_top, avail_left, avail_top_right)
        levels, recon, distortion, bits = code_block(source, prediction, qp, weights, field)
        candidates.append({
            "mode": mode,
            "usable": luma_usable(mode, avail_top, avail_left),
            "prediction": prediction,
            "levels": levels,
            "recon": recon,
            "ssd": distortion,
            "rate": bits,
            "cost": cost(distortion, bits + MODE_BITS, lam),
        })
    return candidates


def chroma_candidates(source_cb, source_cr, edges_cb, edges_cr, avail_top, avail_left,
                      qp, weights, lam, field):
    """Every chroma mode of one Cb and Cr pair as a dict, in mode order.
    edges_cb and edges_cr are (top, left, corner)."""
    candidates = []
    for mode in range(CHROMA_MODES):
        entry = {"mode": mode, "usable": chroma_usable(mode, avail_top, avail_left)}
        total_ssd = 0
        total_rate = MODE_BITS
        for name, source, edges in (("cb", source_cb, edges_cb), ("cr", source_cr, edges_cr)):
            prediction = predict_chroma(mode, edges[0], edges[1], edges[2], avail_top, avail_left)
            levels, recon, distortion, bits = code_block(source, prediction, qp, weights, field)
            entry[name] = {"prediction": prediction, "levels": levels, "recon": recon,
                           "ssd": distortion, "rate": bits}
            total_ssd += distortion
            total_rate += bits
        entry["ssd"] = total_ssd
        entry["rate"] = total_rate - MODE_BITS
        entry["cost"] = cost(total_ssd, total_rate, lam)
        candidates.append(entry)
    return candidates


def winner(candidates):
    """Lowest cost among usable candidates, the lower mode on a tie."""
    best = None
    for candidate in candidates:
        if candidate["usable"] and (best is None or candidate["cost"] < best["cost"]):
            best = candidate
    return best


# PACKET BUILDERS

def _pack_bytes(values):
    word = 0
    for b, value in enumerate(values):
        word |= (value & 0xFF) << (8 * b)
    return word


def null_packet():
    return [(TYPE_NULL, True)]


def config_packet(qp, lam, width, height, weights):
    header = (TYPE_CONFIG | (qp & 0x3F) << 8 | (lam & 0xFFFF) << 16 | (width & 0xFF) << 32
              | (height & 0xFF) << 40)
    beats = [(header, False)]
    for j in range(8):
        beats.append((_pack_bytes(weights[8 * j:8 * j + 8]), j == 7))
    return beats


def _macroblock_beats(mb):
    beats = []
    for y in range(16):
        for h in range(2):
            beats.append(_pack_bytes(mb["y"][y][8 * h:8 * h + 8]))
    for plane in ("cb", "cr"):
        for y in range(8):
            beats.append(_pack_bytes(mb[plane][y]))
    return beats


def source_packet(index, frame_mb, field_mb):
    words = [TYPE_SOURCE | (index & 0xFFFF) << 8]
    words += _macroblock_beats(frame_mb)
    words += _macroblock_beats(field_mb)
    return [(word, n == len(words) - 1) for n, word in enumerate(words)]


def _unpack_macroblock(words):
    def row(word):
        return [(word >> (8 * b)) & 0xFF for b in range(8)]
    luma = [row(words[2 * y]) + row(words[2 * y + 1]) for y in range(16)]
    cb = [row(words[32 + y]) for y in range(8)]
    cr = [row(words[40 + y]) for y in range(8)]
    return {"y": luma, "cb": cb, "cr": cr}


def _recon_beats(recon):
    return [_pack_bytes(recon[y]) for y in range(8)]


def _level_beats(levels):
    beats = []
    for t in range(16):
        k = t >> 1
        u = 4 * (t & 1)
        word = 0
        for lane in range(4):
            word |= (levels[u + lane][k] & 0xFFFF) << (16 * lane)
        beats.append(word)
    return beats


# ENGINE

class _Chain:
    """Winning reconstruction of one structure within the current band."""

    def __init__(self):
        self.macroblocks = {}
        self.cost_sum = 0

    def luma(self, field, x, y):
        mb = self.macroblocks.get((field, y >> 4, x >> 4))
        if mb is None:
            return 128
        return mb["y"][y & 15][x & 15]

    def chroma(self, plane, field, x, y):
        mb = self.macroblocks.get((field, y >> 3, x >> 3))
        if mb is None:
            return 128
        return mb[plane][y & 7][x & 7]


class Engine:
    """Stream-level model of imd, ignoring timing and back pressure.

    The model decides a pair as soon as its source packet is taken and
    assumes that every output beat is delivered before a reset, so a reset
    loses no packet and needs no abort beat. take_output() returns the beats
    produced since its last call as (tdata, tlast, tuser). With trace set,
    every decided block is also appended to self.trace with its edges,
    availability and candidates.
    """

    def __init__(self, trace=False):
        self.trace = [] if trace else None
        self._output = []
        self._sequence = 0
        self._error = False
        self.fabric_reset()
        self.core_reset()

    # RESETS

    def core_reset(self):
        self._banks = [None, None]
        self._next_bank = 0
        self._current_bank = None
        self._skip_to_last = True
        self._packet = []
        self._dropping = False
        self._need_zero = True
        self._last_index = None
        self._band = None
        self._error = False
        self._sequence = 0
        self._output.append((TYPE_CORE_RESTART << 8, True, True))

    def fabric_reset(self):
        self._output.append((TYPE_FABRIC_RESTART << 8, True, True))

    def take_output(self):
        beats = self._output
        self._output = []
        return beats

    # INPUT

    def feed(self, tdata, tlast):
        tdata &= (1 << 64) - 1
        tlast = bool(tlast)
        if self._skip_to_last:
            self._skip_to_last = not tlast
            return
        if self._dropping:
            self._dropping = not tlast
            return

        self._packet.append(tdata)
        packet_type = self._packet[0] & 0xF
        length = INPUT_LENGTH.get(packet_type)
        count = len(self._packet)
        if length is None or (count == length) != tlast:
            self._packet = []
            self._dropping = not tlast
            self._input_error(packet_type == TYPE_SOURCE)
            return
        if not tlast:
            return

        words = self._packet
        self._packet = []
        if packet_type == TYPE_CONFIG:
            self._load_config(words)
        elif packet_type == TYPE_SOURCE:
            self._take_source(words)

    def feed_packet(self, beats):
        for tdata, tlast in beats:
            self.feed(tdata, tlast)

    def _input_error(self, source):
        # The flag is sticky and no header leaves during a discard run, so
        # flagging every discarded packet equals flagging the run once.
        self._error = True
        if source:
            self._need_zero = True

    def _load_config(self, words):
        header = words[0]
        bank = self._next_bank
        self._banks[bank] = {
            "qp": (header >> 8) & 0x3F,
            "lambda": (header >> 16) & 0xFFFF,
            "width": (header >> 32) & 0xFF,
            "height": (header >> 40) & 0xFF,
            "weights": [(words[1 + (p >> 3)] >> (8 * (p & 7))) & 0xFF for p in range(64)],
        }
        self._current_bank = bank
        self._next_bank = bank ^ 1

    def _take_source(self, words):
        index = (words[0] >> 8) & 0xFFFF
        if self._current_bank is None:
            self._input_error(True)
            return
        if index != 0 and (self._need_zero or index != self._last_index + 1):
            self._input_error(True)
            return
        self._need_zero = False
        self._last_index = index

        bank = self._current_bank
        if index == 0:
            config = self._banks[bank]
            self._band = {
                "width": config["width"],
                "height": config["height"],
                "chains": (_Chain(), _Chain()),
            }
        frame_mb = _unpack_macroblock(words[1:49])
        field_mb = _unpack_macroblock(words[49:97])
        self._decide_pair(index, bank, frame_mb, field_mb)

    # DECISION

    def _position(self, chain, index):
        width = max(self._band["width"], 1)
        if chain == 0:
            return 0, index // width, index % width
        half = max(width * self._band["height"] // 2, 1)
        rest = index % half
        return index // half, rest // width, rest % width

    def _decide_macroblock(self, chain, index, config, mb):
        store = self._band["chains"][chain]
        field, row, column = self._position(chain, index)
        width = self._band["width"]
        recon = {"y": [[0] * 16 for y in range(16)],
                 "cb": [[0] * 8 for y in range(8)],
                 "cr": [[0] * 8 for y in range(8)]}
        store.macroblocks[(field, row, column)] = recon
        qp = config["qp"]
        weights = config["weights"]
        lam = config["lambda"]
        is_field = chain == 1
        decisions = []

        for block in range(4):
            block_x = 8 * (block & 1)
            block_y = 8 * (block >> 1)
            x0 = 16 * column + block_x
            y0 = 16 * row + block_y
            avail_top = block_y > 0 or row > 0
            avail_left = block_x > 0 or column > 0
            avail_top_right = (avail_top, avail_top and column < width - 1, True, False)[block]
            top = [store.luma(field, x0 + i, y0 - 1) for i in range(16)]
            left = [store.luma(field, x0 - 1, y0 + j) for j in range(8)]
            corner = store.luma(field, x0 - 1, y0 - 1)
            source = [mb["y"][block_y + y][block_x:block_x + 8] for y in range(8)]
            candidates = luma_candidates(source, top, left, corner, avail_top, avail_left,
                                         avail_top_right, qp, weights, lam, is_field)
            best = winner(candidates)
            if self.trace is not None:
                self.trace.append({
                    "index": index, "chain": chain, "block": block,
                    "position": (field, row, column),
                    "avail": (avail_top, avail_left, avail_top_right),
                    "edges": (top, left, corner), "source": source,
                    "candidates": candidates, "winner": best["mode"],
                })
            for y in range(8):
                recon["y"][block_y + y][block_x:block_x + 8] = best["recon"][y]
            decisions.append((TYPE_LUMA, block, best))

        x0 = 8 * column
        y0 = 8 * row
        edges = []
        for plane in ("cb", "cr"):
            top = [store.chroma(plane, field, x0 + i, y0 - 1) for i in range(8)]
            left = [store.chroma(plane, field, x0 - 1, y0 + j) for j in range(8)]
            corner = store.chroma(plane, field, x0 - 1, y0 - 1)
            edges.append((top, left, corner))
        candidates = chroma_candidates(mb["cb"], mb["cr"], edges[0], edges[1], row > 0,
                                       column > 0, qp, weights, lam, is_field)
        best = winner(candidates)
        if self.trace is not None:
            self.trace.append({
                "index": index, "chain": chain, "block": "chroma",
                "position": (field, row, column), "avail": (row > 0, column > 0, False),
                "edges": tuple(edges), "source": (mb["cb"], mb["cr"]),
                "candidates": candidates, "winner": best["mode"],
            })
        recon["cb"] = best["cb"]["recon"]
        recon["cr"] = best["cr"]["recon"]
        decisions.append((TYPE_CHROMA, 0, best))

        store.cost_sum += sum(best["cost"] for kind, block, best in decisions)
        return decisions

    def _header(self, packet_type, structure, block, mode, bank, index, cost_value):
        word = (self._sequence | packet_type << 8 | structure << 12 | block << 13 | mode << 15
                | int(self._error) << 18 | bank << 19 | (index & 0xFFFF) << 20
                | min(cost_value, HEADER_COST_MAX) << 36)
        self._sequence = (self._sequence + 1) & 0xFF
        self._error = False
        return word

    def _emit(self, words):
        for n, word in enumerate(words):
            self._output.append((word, n == len(words) - 1, False))

    def _decide_pair(self, index, bank, frame_mb, field_mb):
        config = self._banks[bank]
        results = (self._decide_macroblock(0, index, config, frame_mb),
                   self._decide_macroblock(1, index, config, field_mb))

        for slot in range(5):
            for chain in (0, 1):
                kind, block, best = results[chain][slot]
                header = self._header(kind, chain, block, best["mode"], bank, index, best["cost"])
                if kind == TYPE_LUMA:
                    words = [header] + _recon_beats(best["recon"]) + _level_beats(best["levels"])
                else:
                    words = ([header] + _recon_beats(best["cb"]["recon"])
                             + _recon_beats(best["cr"]["recon"])
                             + _level_beats(best["cb"]["levels"])
                             + _level_beats(best["cr"]["levels"]))
                self._emit(words)

        count = self._band["width"] * self._band["height"]
        if index == count - 1:
            for chain in (0, 1):
                header = self._header(TYPE_PICTURE, chain, 0, 0, bank, 0, 0)
                total = self._band["chains"][chain].cost_sum & PICTURE_COST_MASK
                self._emit([header, total])

