# JUNEDA-DRU reference model

from collections import deque

import numpy as np

LINE_PIXELS = 1024
LINE_BEATS = 256
CANDIDATES = 32
ROW_SLOTS = 3
MIN_FRAME_LINES = 12
RESULT_MASK = (1 << 32) - 1

DEFAULT_RANGE = tuple(255 - 4 * i for i in range(64))
DEFAULT_TEMPERATURE = 16

EXP_TABLE = (
    32768, 32415, 32066, 31720, 31379, 31041, 30706, 30376,
    30048, 29725, 29405, 29088, 28774, 28464, 28158, 27855,
    27554, 27258, 26964, 26674, 26386, 26102, 25821, 25543,
    25268, 24995, 24726, 24460, 24196, 23936, 23678, 23423,
    23170, 22921, 22674, 22430, 22188, 21949, 21713, 21479,
    21247, 21019, 20792, 20568, 20347, 20127, 19911, 19696,
    19484, 19274, 19066, 18861, 18658, 18457, 18258, 18061,
    17867, 17674, 17484, 17296, 17109, 16925, 16743, 16562,
)

ERR_COST = 1
ERR_CONFIG = 2
ERR_GUIDE = 4


def rhu(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


# Per-pixel arithmetic, scalar

def spatial_weights(dy, dx):
    return (
        (3 - dy) * (3 - dx),
        (3 - dy) * (dx + 1),
        (dy + 1) * (3 - dx),
        (dy + 1) * (dx + 1),
    )


def normalized_weights(guide, samples, dy, dx, range_table):
    spatial = spatial_weights(dy, dx)
    weights = [s * range_table[abs(guide - g) >> 4] for s, g in zip(spatial, samples)]
    total = sum(weights)

    # fall back to the spatial weights alone
    if total == 0:
        weights = list(spatial)
        total = 16

    reciprocal = rhu((1 << 23) // total, 1)
    return [rhu(w * reciprocal, 14) for w in weights]


def blend(weights, site_costs):
    blended = []
    for d in range(CANDIDATES):
        total = sum(n * costs[d] for n, costs in zip(weights, site_costs))
        blended.append(min(1023, rhu(total, 6)))
    return blended


def softmax_sums(blended, temperature):
    minimum = min(blended)
    sum0 = sum1 = sum2 = 0
    for d, b in enumerate(blended):
        x = (b - minimum) * temperature
        whole = x >> 6
        p = rhu(EXP_TABLE[x & 63], whole) if whole <= 16 else 0
        sum0 += p
        sum1 += d * p
        sum2 += d * d * p
    return sum0, sum1, sum2


def regress(sum0, sum1, sum2):
    mean = rhu((sum1 << 12) // sum0, 1)
    second = rhu((sum2 << 13) // sum0, 1)
    mean_squared = rhu(mean * mean, 10)
    variance = rhu(max(0, second - mean_squared), 6)
    return mean, variance


def pixel_result(guide, samples, dy, dx, site_costs, range_table, temperature):
    """Result word of one pixel. samples and site_costs are in site order A to D."""
    weights = normalized_weights(guide, samples, dy, dx, range_table)
    blended = blend(weights, site_costs)
    mean, variance = regress(*softmax_sums(blended, temperature))
    return (variance << 16) | mean


# Per-pixel arithmetic, vectorized over beats

SPATIAL = np.array(
    [[spatial_weights(dy, dx) for dx in range(4)] for dy in range(4)], dtype=np.int64
)
EXP_ARRAY = np.array(EXP_TABLE, dtype=np.int64)
CANDIDATE_INDEX = np.arange(CANDIDATES, dtype=np.int64)


def beat_results(guide, samples, dy, site_costs, range_tables, temperatures):
    """Result words of whole beats.

    guide (B, 4) pixels, samples (B, 4) for sites A to D, dy (B,),
    site_costs (B, 4, 32), range_tables (B, 64), temperatures (B,).
    Returns (B, 4) result words.
    """
    spatial = SPATIAL[dy]
    index = np.abs(guide[:, :, None] - samples[:, None, :]) >> 4
    ranges = np.take_along_axis(range_tables[:, None, :], index.reshape(len(dy), 1, 16), axis=2)
    weights = spatial * ranges.reshape(len(dy), 4, 4)
    total = weights.sum(axis=2)

    # spatial fallback
    fallback = total == 0
    weights = np.where(fallback[:, :, None], spatial, weights)
    total = np.where(fallback, 16, total)

    # normalize
    reciprocal = (((1 << 23) // total) + 1) >> 1
    norm = (weights * reciprocal[:, :, None] + (1 << 13)) >> 14

    # blend with saturation
    acc = np.einsum("bps,bsd->bpd", norm, site_costs)
    blended = np.minimum(1023, (acc + 32) >> 6)

    # softmax
    x = (blended - blended.min(axis=2, keepdims=True)) * temperatures[:, None, None]
    whole = x >> 6
    mantissa = EXP_ARRAY[x & 63]
    shift = np.clip(whole, 0, 16)
    half = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    p = np.where(whole <= 16, (mantissa + half) >> shift, 0)
    sum0 = p.sum(axis=2)
    sum1 = (p * CANDIDATE_INDEX).sum(axis=2)
    sum2 = (p * CANDIDATE_INDEX * CANDIDATE_INDEX).sum(axis=2)

    # regression
    mean = (((sum1 << 12) // sum0) + 1) >> 1
    second = (((sum2 << 13) // sum0) + 1) >> 1
    mean_squared = (mean * mean + 512) >> 10
    variance = (np.maximum(0, second - mean_squared) + 32) >> 6
    return (variance << 16) | mean


# Stream-level behaviour

class CostRow:
    def __init__(self, words, start_of_frame):
        self.words = words
        self.start_of_frame = start_of_frame


class Block:
    """State of the block between beats. Both banks hold (range table, temperature)."""

    def __init__(self, cost_beats, guide_beats, packets_wait=True):
        self.packets_wait = packets_wait
        self.cost_beats = cost_beats
        self.guide_beats = guide_beats
        self.cost_index = 0
        self.guide_index = 0
        self.status = 0

        # tables
        self.banks = [(DEFAULT_RANGE, DEFAULT_TEMPERATURE)] * 2
        self.current_bank = 0
        self.pending = False

        # packet decoder, state None, "open", "bad" or "complete"
        self.packet_state = None
        self.packet_beats = 0
        self.packet_bank = 1
        self.packet_range = [0] * 64
        self.packet_temperature = 0

        # cost rows
        self.cost_started = False
        self.cost_data_seen = False
        self.row_words = []
        self.row_start_of_frame = False
        self.complete_rows = deque()

        # guide position
        self.guide_started = False
        self.guide_dropping = False
        self.line = 0
        self.beat = 0
        self.frame_rows = []
        self.held_rows = 0
        self.frame_table = 0
        self.previous_pixel3 = 0
        self.site_samples = {}

        # issued beats
        self.rows = []
        self.tables = []
        self.table_ids = {}
        self.issued = []

    # Configuration beats

    def config_beat(self, data, last):
        # drop a configuration beat inside a data row
        if self.row_words:
            self.status |= ERR_CONFIG
            self.pending = False
            self.packet_state = "bad" if not last else None
            return

        # open a packet, replacing a complete or pending one
        if self.packet_state in (None, "complete"):
            self.packet_state = "open"
            self.packet_beats = 0
            self.packet_bank = 1 - self.current_bank
            self.packet_range = list(self.banks[self.packet_bank][0])
            self.packet_temperature = self.banks[self.packet_bank][1]
            self.pending = False

        if self.packet_state == "bad":
            if last:
                self.packet_state = None
            return

        # write the beat into the other bank
        index = self.packet_beats
        self.packet_beats += 1
        if index == 0:
            self.packet_range[0:32] = data.to_bytes(32, "little")
        elif index == 1:
            self.packet_range[32:64] = data.to_bytes(32, "little")
        elif index == 2:
            self.packet_temperature = data & 0xFF
        self.banks[self.packet_bank] = (tuple(self.packet_range), self.packet_temperature)

        # Close the packet on its length. A temperature of 0 fails it too,
        # because every p(d) would be equal and every pixel would read 15.5.
        if last and index == 2 and self.packet_temperature != 0:
            self.packet_state = "complete"
        elif last or index >= 2:
            self.status |= ERR_CONFIG
            self.pending = False
            self.packet_state = None if last else "bad"

    def packet_before_data(self, start_of_frame):
        if self.packet_state == "complete":
            if start_of_frame:
                self.pending = True
            else:
                self.status |= ERR_CONFIG
        elif self.packet_state == "open":
            self.status |= ERR_CONFIG
            self.pending = False
        self.packet_state = None

    # Cost data beats

    def cost_data_beat(self, data, last, start_of_frame):
        self.packet_before_data(start_of_frame)

        # drop data until the first start of frame
        if not self.cost_started:
            if not start_of_frame:
                if not self.cost_data_seen:
                    self.status |= ERR_COST
                self.cost_data_seen = True
                return
            self.cost_started = True
        self.cost_data_seen = True

        # drop a partial row at a start of frame
        if start_of_frame and self.row_words:
            self.status |= ERR_COST
            self.row_words = []
        if not self.row_words:
            self.row_start_of_frame = start_of_frame

        self.row_words.append(data)
        if bool(last) != (len(self.row_words) == LINE_BEATS):
            self.status |= ERR_COST

        # close the row on its beat count
        if len(self.row_words) == LINE_BEATS:
            words = np.frombuffer(
                b"".join(w.to_bytes(32, "little") for w in self.row_words), dtype=np.uint8
            ).reshape(LINE_BEATS, CANDIDATES)
            self.complete_rows.append(CostRow(words, self.row_start_of_frame))
            self.row_words = []

    def slots_in_use(self):
        return self.held_rows + len(self.complete_rows) + (1 if self.row_words else 0)

    def cost_step(self):
        if self.cost_index >= len(self.cost_beats):
            return False
        data, last, user = self.cost_beats[self.cost_index]
        start_of_frame = bool(user & 1)

        # stall between rows while no slot is free
        if self.packets_wait or not user & 2:
            if not self.row_words and self.slots_in_use() >= ROW_SLOTS:
                return False

        self.cost_index += 1
        if user & 2:
            self.config_beat(data, last)
        else:
            self.cost_data_beat(data, last, start_of_frame)
        return True

    # Guide beats

    def take_row(self, row):
        self.rows.append(row.words)
        return len(self.rows) - 1

    def table_id(self):
        table = self.banks[self.current_bank]
        if table not in self.table_ids:
            self.table_ids[table] = len(self.tables)
            self.tables.append(table)
        return self.table_ids[table]

    def close_frame_checks(self):
        if not self.guide_started:
            return
        if self.beat != 0:
            self.status |= ERR_GUIDE
        if self.line < MIN_FRAME_LINES or self.line % 4:
            self.status |= ERR_GUIDE

    def guide_step(self):
        if self.guide_index >= len(self.guide_beats):
            return False
        data, last, user = self.guide_beats[self.guide_index]

        if user & 1:
            # drop the rest of a longer cost frame
            dropped = False
            while self.complete_rows and not self.complete_rows[0].start_of_frame:
                self.complete_rows.popleft()
                self.status |= ERR_GUIDE
                dropped = True
            if not self.complete_rows:
                return dropped

            # open the frame and switch banks when a packet is pending
            self.close_frame_checks()
            self.guide_started = True
            self.guide_dropping = False
            self.line = 0
            self.beat = 0
            self.frame_rows = [self.take_row(self.complete_rows.popleft())]
            self.held_rows = 1
            self.site_samples = {}
            if self.pending:
                self.current_bank ^= 1
                self.pending = False
            self.frame_table = self.table_id()

        elif not self.guide_started:
            # drop beats until the first start of frame
            if self.guide_index == 0:
                self.status |= ERR_GUIDE
            self.guide_index += 1
            return True

        elif not self.guide_dropping and self.beat == 0 and self.line % 4 == 0:
            # take the next row for a new line group
            if not self.complete_rows:
                return False
            if self.complete_rows[0].start_of_frame:
                self.status |= ERR_GUIDE
                self.guide_dropping = True
            else:
                self.frame_rows.append(self.take_row(self.complete_rows.popleft()))
                self.held_rows = 2

        self.guide_index += 1
        if not self.guide_dropping:
            self.issue_beat(data, bool(user & 1))

        if bool(last) != (self.beat == LINE_BEATS - 1):
            self.status |= ERR_GUIDE
        self.beat += 1
        if self.beat == LINE_BEATS:
            self.beat = 0
            self.line += 1
        return True

    def issue_beat(self, data, start_of_frame):
        k = self.line >> 2
        dy = self.line & 3
        j = self.beat
        pixels = [(data >> (16 * n)) & 0x3FF for n in range(4)]

        # guide samples of sites A to D
        sample_d = pixels[3]
        sample_c = self.previous_pixel3 if j > 0 else sample_d
        if k == 0:
            sample_a, sample_b = sample_c, sample_d
        else:
            above = self.site_samples[k - 1]
            sample_b = above[j]
            sample_a = above[j - 1] if j > 0 else sample_b
        self.previous_pixel3 = pixels[3]
        if dy == 3:
            self.site_samples.setdefault(k, [0] * LINE_BEATS)[j] = pixels[3]

        # cost rows k-1 and k, clamped
        row_d = self.frame_rows[k]
        row_b = self.frame_rows[max(k - 1, 0)]
        self.issued.append((
            pixels, (sample_a, sample_b, sample_c, sample_d), dy, row_b, row_d,
            max(j - 1, 0), j, self.frame_table, start_of_frame,
        ))

    # Results

    def results(self, chunk=4096):
        if not self.issued:
            return []
        rows = np.stack(self.rows).astype(np.int64)
        range_tables = np.array([t[0] for t in self.tables], dtype=np.int64)
        temperatures = np.array([t[1] for t in self.tables], dtype=np.int64)

        words = []
        for start in range(0, len(self.issued), chunk):
            part = self.issued[start:start + chunk]
            guide = np.array([p[0] for p in part], dtype=np.int64)
            samples = np.array([p[1] for p in part], dtype=np.int64)
            dy = np.array([p[2] for p in part], dtype=np.int64)
            row_b, row_d, column_a, column_b, table = (
                np.array([p[i] for p in part], dtype=np.int64) for i in range(3, 8)
            )
            site_costs = np.stack([
                rows[row_b, column_a], rows[row_b, column_b],
                rows[row_d, column_a], rows[row_d, column_b],
            ], axis=1)
            words.append(beat_results(
                guide, samples, dy, site_costs, range_tables[table], temperatures[table]
            ))
        words = np.concatenate(words)

        results = []
        for entry, beat_words in zip(self.issued, words.tolist()):
            column_b = entry[6]
            start_of_frame = entry[8]
            for n in range(4):
                last = int(column_b == LINE_BEATS - 1 and n == 3)
                user = int(start_of_frame and n == 0)
                results.append((beat_words[n] & RESULT_MASK, last, user))
        return results


# Results depend only on the order of beats in each stream, except where a
# packet beat may arrive before or after a start-of-frame guide beat is issued.
# Three such cases are known, and the generated cases avoid them:
#   the first frame after reset with one or two rows, where a lagging guide
#   stream lets the next frame's packet and start-of-frame row in first, so the
#   frame takes the next frame's tables (with three rows every slot is in use
#   and the packet waits),
#   frames of one row, where the next packet replaces the pending one,
#   a packet between rows 0 and 1 of a frame, which overwrites and unpends the
#   frame's own packet only if it comes before the frame's start of frame.
# The "eager" schedule runs the cost stream as far ahead as the slots allow,
# "lazy" takes a cost beat only when the guide stream cannot go on. Any timing
# lies between the two, so equal results from both show a case free of timing.
def simulate(cost_beats, guide_beats, schedule="eager", packets_wait=True):
    """Run both streams to the end and return the Block.

    Block.cost_index and Block.guide_index tell how many beats were accepted.
    Beats left over would stall the ports for ever. With packets_wait=False
    packet beats pass while every slot is in use. The block stalls the whole
    cost port then, and the option only shows which cases would change if it
    did not.
    """
    block = Block(cost_beats, guide_beats, packets_wait)
    if schedule == "eager":
        steps = (block.cost_step, block.guide_step)
    elif schedule == "lazy":
        steps = (block.guide_step, block.cost_step)
    else:
        raise ValueError(schedule)
    while steps[0]() or steps[1]():
        pass
    return block


def run(cost_beats, guide_beats, schedule="eager"):
    """Results as (data, last, user) and the final status_err of two streams.

    A beat is (data, last, user) as on the port, cost data 256 bits and user
    2 bits, guide data 64 bits and user 1 bit.
    """
    block = simulate(cost_beats, guide_beats, schedule)
    return block.results(), block.status
