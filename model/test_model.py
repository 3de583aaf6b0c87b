import string
from pathlib import Path

import pytest

import gen_cases
from gen_cases import activate, multiply, read_host, read_weights, write_host
from mxu_seq_model import (
    ACTIVATE,
    ERR_ARRAY,
    ERR_COUNT,
    ERR_NO_TILE,
    ERR_OPCODE,
    ERR_PREFETCH,
    ERR_RANGE,
    ERR_REUSE,
    ERR_TAG,
    MATRIX_MULTIPLY,
    OPCODE_NAMES,
    READ_HOST,
    SCOREBOARD_ENTRIES,
    WRITE_HOST,
    Instruction,
    Pause,
    SequencerModel,
    WaitIdle,
    run_program,
)

CASES_DIR = gen_cases.CASES_DIR
KNOWN_TYPES = set(range(0x00, 0x0C))


class CaseFormatError(Exception):
    pass


# CASE READER

def read_case(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != gen_cases.HEADER:
        raise CaseFormatError(f"{path}: first line is not the generator header")

    records = []
    for number, line in enumerate(lines[1:], start=2):
        if len(line) != 40 or any(character not in string.hexdigits for character in line):
            raise CaseFormatError(f"{path}:{number}: not a 40-digit hex record: {line!r}")
        kind, payload = int(line[:8], 16), int(line[8:], 16)
        if kind not in KNOWN_TYPES:
            raise CaseFormatError(f"{path}:{number}: unknown record type {kind:#x}")
        records.append((kind, payload))

    if not records or records[-1] != (gen_cases.RECORD_END, 0):
        raise CaseFormatError(f"{path}: no end record at the end")
    if (gen_cases.RECORD_END, 0) in records[:-1]:
        raise CaseFormatError(f"{path}: end record before the end")
    return records


def program_from_records(records):
    program = []
    for kind, payload in records:
        if kind == gen_cases.RECORD_INSTRUCTION:
            program.append(Instruction.from_word(payload))
        elif kind == gen_cases.RECORD_PAUSE:
            program.append(Pause(payload))
        elif kind == gen_cases.RECORD_WAIT_IDLE:
            program.append(WaitIdle(payload))
    return program


def outcomes(program):
    return run_program(program).model.outcomes


# INSTRUCTION FORMAT

def test_instruction_word_round_trip():
    instruction = multiply(0xABCDE, 4095, acc=0xFED, stride=0x5A, reuse=1, flags=0x9, wt_addr=0xDEADBEEF)
    word = instruction.word()
    assert word & 0xF == MATRIX_MULTIPLY
    assert (word >> 16) & 0xFFF == 4095
    assert (word >> 32) & 0xFFFFF == 0xABCDE
    assert (word >> 52) & 0xFF == 0x5A
    assert (word >> 64) & 0xFFF == 0xFED
    assert (word >> 96) == 0xDEADBEEF
    assert Instruction.from_word(word) == instruction


def test_instruction_rejects_field_overflow():
    with pytest.raises(ValueError):
        Instruction(READ_HOST, count=4096)
    with pytest.raises(ValueError):
        Instruction(READ_HOST, stride=256)


# DECODE

@pytest.mark.parametrize(
    "instruction, error",
    [
        (Instruction(0x0, count=4), ERR_OPCODE),
        (Instruction(0x7, count=4), ERR_OPCODE),
        (read_host(0x10, 0), ERR_COUNT),
        (read_weights(0x4000, 0), ERR_COUNT),
        (activate(0xFFF80, 129), ERR_RANGE),
        (write_host(0xFFE02, 3, stride=255), ERR_RANGE),
        (multiply(0x0, 16, reuse=1), ERR_REUSE),
        (multiply(0x0, 16), ERR_NO_TILE),
    ],
)
def test_error_drops_instruction(instruction, error):
    model = SequencerModel()
    outcome = model.execute(instruction)
    assert outcome.error == error
    assert model.errors == 1 << error
    assert model.issued == 0
    assert not (model.activation_reads or model.host_reads or model.ub_writes)
    assert not (model.array_commands or model.weight_requests or model.tiles_swapped)


def test_count_zero_takes_precedence_over_range():
    assert outcomes([write_host(0xFFFFF, 0, stride=255)])[0].error == ERR_COUNT


def test_read_weights_ignores_ub_fields():
    model = SequencerModel()
    assert model.execute(read_weights(0x4000, 1, ub_base=0xFFFFF, stride=255)).issued


def test_range_ends_without_wrap():
    model = SequencerModel()
    model.execute(activate(0xFFF80, 128))
    assert model.ub_writes[-1] == (0xFFFFF, 0, 1)
    assert model.execute(activate(0xFFF80, 256)).error == ERR_RANGE
    assert model.execute(write_host(0xFFE01, 3, stride=255)).issued
    assert model.host_reads == [(0xFFE01, 0), (0xFFF00, 0), (0xFFFFF, 1)]


# WEIGHTS AND TILES

def test_weight_requests_are_16_kib_apart():
    model = SequencerModel()
    model.execute(read_weights(0x1234_0000, 3))
    assert model.weight_requests == [0x1234_0000, 0x1234_4000, 0x1234_8000]


def test_tiles_swap_in_delivery_order():
    model = SequencerModel()
    model.execute(read_weights(0x0, 2))
    model.execute(multiply(0x0, 8))
    model.execute(multiply(0x0, 8, reuse=1))
    model.execute(multiply(0x0, 8))
    assert model.tiles_swapped == [0, 1]
    assert [command[0] for command in model.array_commands] == [1, 0, 1]
    assert model.execute(multiply(0x0, 8)).error == ERR_NO_TILE
    assert model.execute(multiply(0x0, 8, reuse=1)).issued


def test_dropped_fresh_multiply_leaves_no_active_tile():
    model = SequencerModel()
    model.execute(multiply(0x0, 8))
    assert model.execute(multiply(0x0, 8, reuse=1)).error == ERR_REUSE


def test_review_r4_program_runs():
    program = [read_weights(0x0, 8), read_weights(0x20000, 8)] + [multiply(0x0, 256) for _ in range(16)]
    model = run_program(program).model
    assert model.errors == 0
    assert model.tiles_swapped == list(range(16))


def test_prefetch_stuck_is_dropped():
    program = [read_weights(0x0, 5)] + [read_weights(0x100000, 1) for _ in range(5)]
    assert outcomes(program[:-1] + [read_weights(0x200000, 1)])[-1].issued
    assert outcomes(program + [read_weights(0x200000, 1)])[-1].error == ERR_PREFETCH

    # One claim lets a request move, which frees a queue entry.
    assert outcomes(program + [multiply(0x0, 8), read_weights(0x200000, 1)])[-1].issued


def test_dropped_read_weights_owes_no_tile():
    program = [read_weights(0x0, 5)] + [read_weights(0x100000, 1) for _ in range(6)]
    program += [multiply(0x0, 8) for _ in range(11)]
    result = outcomes(program)
    assert result[6].error == ERR_PREFETCH
    assert [outcome.error for outcome in result[7:]] == [None] * 10 + [ERR_NO_TILE]


# PORT ORDER

def test_streams_follow_issue_order():
    model = SequencerModel()
    model.execute(read_host(0x100, 2, stride=0))
    model.execute(activate(0x200, 2, stride=3, acc=0x10, flags=0x5))
    model.execute(write_host(0x200, 1))
    assert model.ub_writes == [(0x100, 1, 0), (0x100, 1, 1), (0x200, 0, 0), (0x203, 0, 1)]
    assert model.host_reads == [(0x200, 1)]
    assert model.array_commands == [(2, 2, 0x10, 0x5)]
    assert model.issued == 3


# CASE FILES

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_file_parses_and_matches_model(name):
    records = read_case(CASES_DIR / f"{name}.hex")
    expected, _ = gen_cases.case_records(program_from_records(records))
    assert records == expected


def test_reader_rejects_bad_file(tmp_path):
    lines = (CASES_DIR / "csr.hex").read_text().splitlines()
    lines[3] = lines[3][:-1]
    bad = tmp_path / "bad.hex"
    bad.write_text("\n".join(lines) + "\n")
    with pytest.raises(CaseFormatError):
        read_case(bad)


def test_model_check_fails_on_altered_expectation():
    records = read_case(CASES_DIR / "review.hex")
    index = records.index(next(record for record in records if record[0] == gen_cases.RECORD_TILE))
    records[index] = (gen_cases.RECORD_TILE, records[index][1] + 1)
    expected, _ = gen_cases.case_records(program_from_records(records))
    assert records != expected


def test_generation_is_deterministic_and_current(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for name in gen_cases.CASES:
        assert (tmp_path / f"{name}.hex").read_bytes() == (CASES_DIR / f"{name}.hex").read_bytes(), name


def test_random_programs_are_legal():
    for name in ("random1", "random2"):
        model = run_program(gen_cases.CASES[name]()).model
        assert 40 <= len(model.outcomes) <= 60
        assert model.errors == 0
        assert {outcome.instruction.opcode for outcome in model.outcomes} == set(OPCODE_NAMES)
        assert model.tiles_swapped


def test_hazards_case_covers_its_list():
    result = outcomes(gen_cases.hazards())
    instructions = [outcome.instruction for outcome in result]
    assert all(outcome.issued for outcome in result)

    # read after an overlapping activate
    assert any(outcome.instruction.opcode == MATRIX_MULTIPLY and
               any(instructions[i].opcode == ACTIVATE for i in outcome.read_after_write) for outcome in result)

    # MM0, ACT0, WH0 behind ACT0, then a fresh MM1
    assert any(
        instructions[i].opcode == MATRIX_MULTIPLY and instructions[i + 1].opcode == ACTIVATE
        and result[i + 2].instruction.opcode == WRITE_HOST and i + 1 in result[i + 2].read_after_write
        and instructions[i + 3].opcode == MATRIX_MULTIPLY and not instructions[i + 3].reuse
        for i in range(len(result) - 3)
    )

    # writes behind a read stream and behind a parked write-host
    behind = {instructions[i].opcode for outcome in result for i in outcome.write_after_read}
    assert behind == {MATRIX_MULTIPLY, WRITE_HOST}

    # limits
    counts = {instruction.count for instruction in instructions}
    assert {1, 4095} <= counts
    assert any(instruction.stride == 0 for instruction in instructions)
    assert sum(instruction.ub_end == 0xFFFFF for instruction in instructions) >= 2

    # more consecutive write streams than scoreboard entries
    longest = run = 0
    for instruction in instructions:
        run = run + 1 if instruction.opcode in (READ_HOST, ACTIVATE) else 0
        longest = max(longest, run)
    assert longest > SCOREBOARD_ENTRIES


# ERROR_AT

def test_error_at_takes_the_first_error_alone():
    model = SequencerModel()
    for instruction in [read_host(0x100, 1), read_host(0x101, 1), multiply(0x0, 4, reuse=1), read_host(0x102, 1)]:
        model.execute(instruction)
    assert (model.error_at_low, model.error_at) == (2, 2)
    model.execute(multiply(0x0, 4))
    model.raise_error(ERR_TAG)
    assert model.errors == 1 << ERR_REUSE | 1 << ERR_NO_TILE | 1 << ERR_TAG
    assert (model.error_at_low, model.error_at) == (2, 2)


def test_error_at_is_armed_again_by_a_full_clear_alone():
    model = SequencerModel()
    model.execute(Instruction(0x7))
    model.execute(read_host(0x100, 0))
    model.execute(read_host(0x100, 1))
    model.clear_errors(1 << ERR_OPCODE)
    model.execute(multiply(0x0, 4))
    assert model.error_at == 0
    model.clear_errors(0x1FF)
    model.execute(read_host(0x101, 1))
    model.raise_error(ERR_ARRAY)
    assert (model.errors, model.error_at_low, model.error_at) == (1 << ERR_ARRAY, 2, 2)


@pytest.mark.parametrize(
    "program, low, high",
    [
        # the two instructions ahead can still be in the decoder
        ([activate(0x0, 16), activate(0x100, 1), write_host(0xA000, 1), Instruction(0x7)], 1, 3),
        ([read_host(0x100, 1), read_host(0x101, 1), read_host(0x102, 0)], 0, 2),
        # a range error leaves one instruction ahead in the decoder, and so
        # does an unknown opcode behind a range error
        ([activate(0x0, 16), activate(0x100, 1), write_host(0xA000, 1), activate(0xFFFFF, 2)], 2, 3),
        ([read_host(0x100, 1), read_host(0x101, 1), activate(0xFFFFF, 2)], 1, 2),
    ],
)
def test_error_at_of_a_decoder_error_spans_the_decoder(program, low, high):
    model = SequencerModel()
    for instruction in program:
        model.execute(instruction)
    assert (model.error_at_low, model.error_at) == (low, high)


@pytest.mark.parametrize(
    "ahead, low, high",
    [
        # a range error just ahead leaves only one instruction in the decoder
        ([read_host(0x100, 1), read_host(0x101, 1), activate(0xFFFFF, 2)], 1, 2),
        # an instruction dropped at issue is never counted
        ([read_host(0x100, 1), multiply(0x0, 4)], 0, 1),
    ],
)
def test_error_at_of_an_unknown_opcode_behind_a_cleared_error(ahead, low, high):
    model = SequencerModel()
    for instruction in ahead:
        model.execute(instruction)
    model.clear_errors(0x1FF)
    model.execute(Instruction(0x7))
    assert (model.error_at_low, model.error_at) == (low, high)


def test_csr_reset_clears_error_at_and_arms_it():
    model = SequencerModel()
    model.execute(read_host(0x100, 1))
    model.execute(multiply(0x0, 4, reuse=1))
    model.csr_reset()
    assert (model.errors, model.issued, model.error_at_low, model.error_at) == (0, 0, 0, 0)
    model.execute(read_host(0x101, 1))
    model.execute(multiply(0x0, 4, reuse=1))
    assert model.error_at == 1
