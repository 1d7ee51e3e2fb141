import random

from model.cle_model import PERIOD, WORD, averaging_words, fits_signed

SRAM_ROWS = 170
WRAP_ROW = 170
WRAP_BINS = PERIOD - WORD * SRAM_ROWS
WRAP_STEP = (WORD - PERIOD % WORD) % WORD
UPDATE_LATENCY = 4


def rotate(samples, amount):
    columns = [None] * WORD
    for i, sample in enumerate(samples):
        columns[(amount + i) % WORD] = sample
    return columns


class RowAverager:
    """Bins built as the averager builds them: rotated words, a held head, row
    updates through two SRAM sets and the wrap row in registers."""

    def __init__(self, periods, garbage_seed=1):
        noise = random.Random(garbage_seed)
        self.periods = periods
        self.limit = PERIOD * periods
        # the memories are never cleared, so start them full of garbage
        self.sets = [[[noise.randrange(-32768, 32768) for _ in range(WORD)]
                      for _ in range(SRAM_ROWS)] for _ in range(2)]
        self.home = [noise.randrange(2) for _ in range(SRAM_ROWS)]
        self.written = [False] * SRAM_ROWS
        self.wrap = [0] * WRAP_BINS
        self.head = None
        self.pending = []
        self.last_read = {}
        self.cycle = 0
        self.wrap_offsets = []
        self.wrap_updates = []
        self.reads = 0
        self.writes = 0

    def run(self, words):
        """words: per averaging word, 48 samples, or None for an invalid word."""
        assert len(words) == averaging_words(self.periods)
        for j, samples in enumerate(words):
            self.step(j, samples if samples is not None else [0] * WORD)
        assert self.head is None or all(v is None for v in self.head[1]), "held head left over"
        while self.pending:
            self.retire(read_set=None)
            self.cycle += 1
        return self.bins()

    def step(self, j, samples):
        first_bin = (WORD * j) % PERIOD
        row, column = divmod(first_bin, WORD)
        kept = [s if WORD * j + i < self.limit else None for i, s in enumerate(samples)]
        bins = [first_bin + i for i in range(WORD)]
        if first_bin + WORD - 1 >= PERIOD - 1 >= first_bin:
            self.wrap_offsets.append(column)

        main = rotate(kept, column)
        second = rotate(kept, (column + WRAP_STEP) % WORD)
        # per column: the bin that lands there through the main rotation
        main_bin = rotate(bins, column)
        wrapped = [main_bin[col] > PERIOD - 1 for col in range(WORD)]

        read_set = None
        if row < WRAP_ROW:
            tail = main[column:]
            head_values = self.head[1] if self.head is not None else [None] * column
            if self.head is not None:
                assert self.head[0] == row and len(head_values) == column
            update = [v or 0 for v in head_values] + [v or 0 for v in tail]
            read_set = self.read_row(row, update)

        if row < SRAM_ROWS - 1:
            self.head = (row + 1, main[:column])
        elif row == SRAM_ROWS - 1:
            # tail of row 169 above, then the wrap row and the head of row 0
            wrap_columns = [col for col in range(column) if not wrapped[col]]
            self.update_wrap({col: main[col] for col in wrap_columns})
            head_width = column - len(wrap_columns)
            self.head = (0, second[:head_width]) if head_width else None
        else:
            inside = [col for col in range(column, WORD) if main_bin[col] <= PERIOD - 1]
            self.update_wrap({col: main[col] for col in inside})
            head_width = WORD - len(inside)
            assert all(wrapped[col] for col in range(WORD) if col not in inside)
            self.head = (0, second[:head_width])

        self.retire(read_set)
        self.cycle += 1

    def update_wrap(self, columns):
        for col, value in columns.items():
            assert col < WRAP_BINS
            if value is not None:
                self.wrap[col] += value
                assert fits_signed(self.wrap[col], 16)
        self.wrap_updates.append(self.cycle)

    def read_row(self, row, update):
        previous = self.last_read.get(row)
        assert previous is None or self.cycle - previous > UPDATE_LATENCY, \
            f"row {row} read again {self.cycle - previous} cycles after its read"
        self.last_read[row] = self.cycle
        read_set = self.home[row]
        old = self.sets[read_set][row] if self.written[row] else [0] * WORD
        total = [a + b for a, b in zip(old, update)]
        for value in total:
            assert fits_signed(value, 16)
        self.pending.append((self.cycle + UPDATE_LATENCY, row, read_set, total))
        self.reads += 1
        return read_set

    def retire(self, read_set):
        due = [p for p in self.pending if p[0] == self.cycle]
        assert len(due) <= 1, "two row writes in one cycle"
        self.pending = [p for p in self.pending if p[0] != self.cycle]
        for _, row, from_set, total in due:
            write_set = 1 - read_set if read_set is not None else 1 - from_set
            assert write_set != read_set
            self.sets[write_set][row] = total
            self.home[row] = write_set
            self.written[row] = True
            self.writes += 1

    def bins(self):
        result = []
        for row in range(SRAM_ROWS):
            result += self.sets[self.home[row]][row] if self.written[row] else [0] * WORD
        return result + list(self.wrap)


def averaging_input(stream, first_word, periods):
    words = []
    for j in range(averaging_words(periods)):
        word = first_word + j
        words.append(stream.samples(word) if stream.valid(word) else None)
    return words
