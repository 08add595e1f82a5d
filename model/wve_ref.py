"""Write-verify engine reference model."""

from collections import namedtuple

WORD_BITS = 32
WORD_MASK = (1 << WORD_BITS) - 1
CODED_BITS = 33
WORDS_PER_BEAT = 8
WORDS_PER_LINE = 16
BEAT_BITS = CODED_BITS * WORDS_PER_BEAT
LINE_BITS = 2 * BEAT_BITS
LOG_COUNT_MAX = 4095
EQCOUNT_MAX = (1 << 32) - 1

WordCode = namedtuple("WordCode", "flip coded enable cost0 cost1 inv eq")
LaneResult = namedtuple("LaneResult", "status iterations amplitudes mask log_entry")


def popcount(value):
    return bin(value).count("1")


def encode_word(new, old, old_flip, set_weight, reset_weight, change_a=False):
    """Code one 32-bit word against the old stored bits and flip bit."""
    new &= WORD_MASK
    old &= WORD_MASK

    # Half counts, then sums
    sets = popcount(~old & new & WORD_MASK)
    resets = popcount(old & ~new & WORD_MASK)
    zeros = popcount(~old & WORD_MASK)

    # The flip cell itself is a RESET (1 to 0) or a SET (0 to 1)
    cost0 = set_weight * sets + reset_weight * resets + (reset_weight if old_flip else 0)
    cost1 = (set_weight * (zeros - sets)
             + reset_weight * ((WORD_BITS - zeros) - resets)
             + (0 if old_flip else set_weight))

    inv = cost1 < cost0
    eq = cost1 == cost0
    flip = int(inv)
    if change_a and eq:
        flip = old_flip

    coded = (~new & WORD_MASK) if flip else new
    enable = (coded ^ old) | ((flip ^ old_flip) << WORD_BITS)
    return WordCode(flip, coded, enable, cost0, cost1, int(inv), int(eq))


def decode_word(stored, flip):
    """Host data of a stored word."""
    return (~stored & WORD_MASK) if flip else (stored & WORD_MASK)


def pack_coded(flip, stored):
    """33-bit coded word: flip bit above the stored data bits."""
    return (flip << WORD_BITS) | (stored & WORD_MASK)


def unpack_coded(word):
    return (word >> WORD_BITS) & 1, word & WORD_MASK


def line_words(line, width):
    """Split a packed value into 16 fields of the given width, word 0 first."""
    return [(line >> (width * k)) & ((1 << width) - 1) for k in range(WORDS_PER_LINE)]


def join_words(words, width):
    value = 0
    for k, word in enumerate(words):
        value |= word << (width * k)
    return value


def encode_line(new_words, old_words, old_flips, set_weight, reset_weight, change_a=False):
    """Code a line; return (target, enable, equal-cost count), 528-bit values."""
    codes = [encode_word(n, o, f, set_weight, reset_weight, change_a)
             for n, o, f in zip(new_words, old_words, old_flips)]
    target = join_words([pack_coded(c.flip, c.coded) for c in codes], CODED_BITS)
    enable = join_words([c.enable for c in codes], CODED_BITS)
    return target, enable, sum(c.eq for c in codes)


def decode_line(coded_line):
    """Host words of a 528-bit coded line."""
    words = []
    for word in line_words(coded_line, CODED_BITS):
        flip, stored = unpack_coded(word)
        words.append(decode_word(stored, flip))
    return words


def beat_of(line, beat):
    """Array beat 0 or 1 of a 528-bit line."""
    return (line >> (BEAT_BITS * beat)) & ((1 << BEAT_BITS) - 1)


def amplitude(start, step, maximum, iteration):
    """Pulse amplitude for iteration k, saturating at the maximum."""
    return min(start + iteration * step, maximum) & 0xFF


def update_mask(mask, target, read_data):
    """Keep only the cells that still read wrong."""
    return mask & (read_data ^ target)


def log_entry(address, iterations, failing_cells):
    """Fail log word: address, iterations done, failing cells (saturating)."""
    count = min(failing_cells, LOG_COUNT_MAX)
    return (address & 0xFFFF) | ((iterations & 0xF) << 16) | (count << 20)


def eqcount_add(count, equal_words):
    return min(count + equal_words, EQCOUNT_MAX)


def run_lane(address, target, enable, array_line, program, iter_limit=8,
             set_start=0, reset_start=0, set_step=8, reset_step=8,
             set_max=255, reset_max=255):
    """Program-and-verify loop of one lane.

    array_line is the stored 528-bit line before the first pulse. program(cells,
    iteration) returns the subset of the pulsed cells that take their target in
    that iteration. The result gives the status (done, exhausted or no pulse),
    the iterations used, the amplitudes per iteration, the final mask and the log
    entry of an exhausted line (None otherwise).
    """
    mask = enable
    if mask == 0:
        return LaneResult("no pulse", 0, [], 0, None)

    amplitudes = []
    for iteration in range(iter_limit):
        amplitudes.append((amplitude(set_start, set_step, set_max, iteration),
                           amplitude(reset_start, reset_step, reset_max, iteration)))

        # Pulse: cells with mask 1 may move to the target
        moved = program(mask, iteration) & mask
        array_line = (array_line & ~moved) | (target & moved)

        # Verify reads of both beats
        mask = update_mask(mask, target, array_line)
        if mask == 0:
            return LaneResult("done", iteration + 1, amplitudes, 0, None)

    entry = log_entry(address, iter_limit, popcount(mask))
    return LaneResult("exhausted", iter_limit, amplitudes, mask, entry)


# Cancel table outcomes for a read miss on the bank of a pulse
PULSE_WAITS = "pulse_waits"
READ_WAITS = "read_waits"
WITHDRAW_BOTH = "withdraw_both"
WITHDRAW_CANCEL = "withdraw_cancel"
CANCEL = "cancel"


def cancellable(replay, iteration, no_late_cancel=False):
    """Whether a read miss may withdraw or cancel a lane's pulse.

    A replay never may. With the respin's CTRL.NO_LATE_CANCEL set, neither may
    a pulse of iteration 2 or later, counting from 0.
    """
    if replay:
        return False
    return not (no_late_cancel and iteration >= 2)


def cancel_outcome(offset, can_cancel, verify_wait=32):
    """Outcome of a read miss at d = G - E1 from the grant of a pulse on its bank."""
    if offset >= 1:
        return PULSE_WAITS
    if not can_cancel:
        return READ_WAITS
    if offset == 0:
        return WITHDRAW_BOTH
    if offset == -1:
        return WITHDRAW_CANCEL

    # The cancel register loads at E2, which must be at most VERIFY_WAIT - 3 edges after beat 1 (G + 3)
    if (-offset - 2) <= verify_wait - 3:
        return CANCEL
    return READ_WAITS


def no_late_cancel_for_read(read_edge, writes, reset_value=0):
    """Value of NO_LATE_CANCEL that judges a read registered at read_edge (E1).

    writes lists (W, value) for each CTRL write, W being the clk edge at which
    the write reaches the bit. The value after E1 counts, so a write at W = E1
    already applies.
    """
    value = reset_value
    for edge, written in sorted(writes):
        if edge <= read_edge:
            value = written
    return value
