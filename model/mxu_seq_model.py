import copy
from collections import deque
from dataclasses import dataclass, field

# OPCODES
READ_HOST = 1
READ_WEIGHTS = 2
MATRIX_MULTIPLY = 3
ACTIVATE = 4
WRITE_HOST = 5
OPCODE_NAMES = {
    READ_HOST: "read-host",
    READ_WEIGHTS: "read-weights",
    MATRIX_MULTIPLY: "matrix-multiply",
    ACTIVATE: "activate",
    WRITE_HOST: "write-host",
}

# ERROR BITS
ERR_OPCODE = 0
ERR_COUNT = 1
ERR_RANGE = 2
ERR_REUSE = 3
ERR_NO_TILE = 4
ERR_WT_LAST = 5
ERR_PREFETCH = 6
ERR_TAG = 7
ERR_ARRAY = 8
ERROR_NAMES = (
    "err_opcode",
    "err_count",
    "err_range",
    "err_reuse",
    "err_no_tile",
    "err_wt_last",
    "err_prefetch",
    "err_tag",
    "err_array",
)

# ARRAY COMMAND OPS
OP_MULTIPLY = 0
OP_SWAP_MULTIPLY = 1
OP_ACTIVATE = 2

# SIZES
UB_LAST_ROW = 0xFFFFF
TILE_BYTES = 16 * 1024
FIFO_SLOTS = 4
REQUEST_QUEUE_ENTRIES = 4
SCOREBOARD_ENTRIES = 32
TILE_BEATS = 256

# Field name, low bit, width.
FIELDS = (
    ("opcode", 0, 4),
    ("flags", 4, 4),
    ("reuse", 8, 1),
    ("count", 16, 12),
    ("ub_base", 32, 20),
    ("stride", 52, 8),
    ("acc_addr", 64, 12),
    ("wt_addr", 96, 32),
)


@dataclass(frozen=True)
class Instruction:
    opcode: int
    count: int = 1
    ub_base: int = 0
    stride: int = 1
    acc_addr: int = 0
    flags: int = 0
    reuse: int = 0
    wt_addr: int = 0

    def __post_init__(self):
        for name, _, width in FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")

    def word(self) -> int:
        value = 0
        for name, low, _ in FIELDS:
            value |= getattr(self, name) << low
        return value

    @classmethod
    def from_word(cls, word: int) -> "Instruction":
        if not 0 <= word < (1 << 128):
            raise ValueError(f"instruction word {word:#x} is wider than 128 bits")
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}
        return cls(**values)

    @property
    def ub_end(self) -> int:
        # Computed without wrap, so a range past the top shows as an end above UB_LAST_ROW.
        return self.ub_base + (self.count - 1) * self.stride

    @property
    def uses_ub(self) -> bool:
        return self.opcode in (READ_HOST, MATRIX_MULTIPLY, ACTIVATE, WRITE_HOST)

    @property
    def is_ub_read(self) -> bool:
        return self.opcode in (MATRIX_MULTIPLY, WRITE_HOST)

    @property
    def is_ub_write(self) -> bool:
        return self.opcode in (READ_HOST, ACTIVATE)

    def rows(self):
        return [self.ub_base + i * self.stride for i in range(self.count)]

    def describe(self) -> str:
        name = OPCODE_NAMES.get(self.opcode, f"opcode {self.opcode}")
        if self.opcode == READ_WEIGHTS:
            return f"{name} {self.count} tiles from {self.wt_addr:#010x}"
        text = f"{name} count {self.count} ub {self.ub_base:#07x} stride {self.stride}"
        if self.opcode == MATRIX_MULTIPLY:
            text += " reuse" if self.reuse else " fresh"
        return text


@dataclass(frozen=True)
class Pause:
    cycles: int


@dataclass(frozen=True)
class WaitIdle:
    timeout: int


@dataclass
class Outcome:
    index: int
    instruction: Instruction
    error: int | None = None
    tile: int | None = None
    read_after_write: list = field(default_factory=list)
    write_after_read: list = field(default_factory=list)

    @property
    def issued(self) -> bool:
        return self.error is None


@dataclass
class Stream:
    index: int
    opcode: int
    low: int
    high: int


def overlaps(first_low, first_high, second_low, second_high) -> bool:
    return first_low <= second_high and second_low <= first_high


class SequencerModel:
    """Transaction model of mxu_seq after a core reset.

    Issue is in order and every port's transactions follow issue order, so the
    model needs no cycle timing. Waits (hazards, tiles, array) change when a
    transaction happens, never whether or in which order. The one outcome that
    depends on waiting is err_prefetch, which is decided on the state that the
    block settles in while the read-weights waits at the head. ERROR_AT after
    a decoder error depends on how far the instructions ahead of it have got,
    so the model gives its lowest value as well (error_at_low to error_at).
    """

    def __init__(self, fifo_slots=FIFO_SLOTS, request_queue_entries=REQUEST_QUEUE_ENTRIES):
        self.fifo_slots = fifo_slots
        self.request_queue_entries = request_queue_entries

        # tile state
        self.tiles_requested = 0
        self.tiles_claimed = 0
        self.active_tile = False
        self.read_weights = []

        # registers
        self.errors = 0
        self.issued = 0
        self.error_at = 0
        self.error_at_low = 0

        # Decoder occupancy for ERROR_AT: whether each of the last two
        # instructions through the whole decoder issued, and whether the last
        # one through its first stage was dropped there for its range.
        self.decoded_issued = deque(maxlen=2)
        self.stage_one_range = False

        # port lists in order
        self.activation_reads = []
        self.host_reads = []
        self.ub_writes = []
        self.array_commands = []
        self.weight_requests = []
        self.tiles_swapped = []

        # issued streams and per-instruction results
        self.streams = []
        self.outcomes = []

    # TILE BOOKKEEPING

    @property
    def tiles_owed(self) -> int:
        return self.tiles_requested - self.tiles_claimed

    def settled_requests(self) -> int:
        # With no further claim the FIFO holds one tile in the shadow weights and
        # one in each slot, so requests stop at tile index claimed + slots.
        return min(self.tiles_requested, self.tiles_claimed + self.fifo_slots + 1)

    def settled_queue_entries(self) -> int:
        # The request engine holds the oldest read-weights that still has tiles
        # to request, and the queue holds the ones behind it.
        reachable = self.settled_requests()
        waiting = sum(1 for first, tiles in self.read_weights if first + tiles > reachable)
        return max(waiting - 1, 0)

    def prefetch_stuck(self) -> bool:
        return self.settled_queue_entries() >= self.request_queue_entries

    # DECODE

    def decode_error(self, instruction: Instruction):
        if instruction.opcode not in OPCODE_NAMES:
            return ERR_OPCODE
        if instruction.count == 0:
            return ERR_COUNT
        if instruction.uses_ub and instruction.ub_end > UB_LAST_ROW:
            return ERR_RANGE
        return None

    # ISSUE

    def issue_error(self, instruction: Instruction):
        if instruction.opcode == MATRIX_MULTIPLY:
            if instruction.reuse and not self.active_tile:
                return ERR_REUSE
            if not instruction.reuse and self.tiles_owed == 0:
                return ERR_NO_TILE
        if instruction.opcode == READ_WEIGHTS and self.prefetch_stuck():
            return ERR_PREFETCH
        return None

    # ERRORS AND ERROR_AT

    def decoder_slack(self, error) -> int:
        # An unknown opcode or a count of zero is dropped as the decoder takes
        # it, while the two instructions ahead of it can still be in its first
        # stage and record register. A range error is dropped from the first
        # stage, with only the record register ahead. Those instructions have
        # not issued yet, so ERROR_AT can read up to this many fewer.
        window = 1 if error == ERR_RANGE or self.stage_one_range else 2
        return sum(list(self.decoded_issued)[-window:])

    def raise_error(self, error, slack=0):
        if self.errors == 0:
            self.error_at = self.issued
            self.error_at_low = self.issued - slack
        self.errors |= 1 << error

    def clear_errors(self, mask):
        self.errors &= ~mask

    def csr_reset(self):
        self.errors = 0
        self.issued = 0
        self.error_at = 0
        self.error_at_low = 0

    def would_issue(self, instruction: Instruction) -> bool:
        trial = copy.deepcopy(self)
        return trial.execute(instruction).issued

    def execute(self, instruction: Instruction) -> Outcome:
        outcome = Outcome(len(self.outcomes), instruction)
        self.outcomes.append(outcome)

        error = self.decode_error(instruction)
        if error is not None:
            self.raise_error(error, self.decoder_slack(error))
            if error == ERR_RANGE:
                self.stage_one_range = True
        else:
            error = self.issue_error(instruction)
            self.decoded_issued.append(error is None)
            self.stage_one_range = False
            if error is not None:
                self.raise_error(error)
        if error is not None:
            outcome.error = error
            return outcome

        self.issued += 1
        self._record_hazards(outcome)

        opcode = instruction.opcode
        if opcode == READ_WEIGHTS:
            self._read_weights(instruction)
        elif opcode == MATRIX_MULTIPLY:
            self._matrix_multiply(instruction, outcome)
        elif opcode == ACTIVATE:
            self._ub_write(instruction, host=0)
            self.array_commands.append((OP_ACTIVATE, instruction.count, instruction.acc_addr, instruction.flags))
        elif opcode == READ_HOST:
            self._ub_write(instruction, host=1)
        elif opcode == WRITE_HOST:
            self._ub_read(instruction, self.host_reads)
        return outcome

    def _read_weights(self, instruction):
        self.read_weights.append((self.tiles_requested, instruction.count))
        for k in range(instruction.count):
            self.weight_requests.append((instruction.wt_addr + k * TILE_BYTES) & 0xFFFFFFFF)
        self.tiles_requested += instruction.count

    def _matrix_multiply(self, instruction, outcome):
        if instruction.reuse:
            op = OP_MULTIPLY
        else:
            op = OP_SWAP_MULTIPLY
            outcome.tile = self.tiles_claimed
            self.tiles_swapped.append(self.tiles_claimed)
            self.tiles_claimed += 1
            self.active_tile = True
        self._ub_read(instruction, self.activation_reads)
        self.array_commands.append((op, instruction.count, instruction.acc_addr, instruction.flags))

    def _ub_read(self, instruction, port):
        rows = instruction.rows()
        for i, row in enumerate(rows):
            port.append((row, int(i == len(rows) - 1)))

    def _ub_write(self, instruction, host):
        rows = instruction.rows()
        for i, row in enumerate(rows):
            self.ub_writes.append((row, host, int(i == len(rows) - 1)))

    # HAZARD ANNOTATION

    def _record_hazards(self, outcome):
        # Lists the earlier streams that this one may have to wait for. Whether it
        # actually waits depends on ub_done timing, which the order lists do not.
        instruction = outcome.instruction
        if not instruction.uses_ub:
            return
        low, high = instruction.ub_base, instruction.ub_end
        for stream in self.streams:
            if not overlaps(low, high, stream.low, stream.high):
                continue
            earlier_is_write = stream.opcode in (READ_HOST, ACTIVATE)
            if instruction.is_ub_read and earlier_is_write:
                outcome.read_after_write.append(stream.index)
            if instruction.is_ub_write and not earlier_is_write:
                outcome.write_after_read.append(stream.index)
        self.streams.append(Stream(outcome.index, instruction.opcode, low, high))


@dataclass
class CaseResult:
    model: SequencerModel
    program: list

    @property
    def instructions(self):
        return [item for item in self.program if isinstance(item, Instruction)]


def run_program(program, **options) -> CaseResult:
    model = SequencerModel(**options)
    for item in program:
        if isinstance(item, Instruction):
            model.execute(item)
        elif not isinstance(item, (Pause, WaitIdle)):
            raise TypeError(f"unexpected program item {item!r}")
    return CaseResult(model, list(program))


def error_names(bits: int):
    return [name for bit, name in enumerate(ERROR_NAMES) if bits >> bit & 1]


def cycle_floor(model: SequencerModel) -> int:
    # A lower bound on the run length: every port moves at most one item a cycle.
    array_rows = sum(command[1] for command in model.array_commands)
    reads = len(model.activation_reads) + len(model.host_reads)
    stream = model.tiles_claimed * TILE_BEATS
    return max(array_rows, reads, len(model.ub_writes), stream)
