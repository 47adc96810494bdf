# Directed model checks

import random

import pytest

import gen_cases
import hvx_model as model

SLOTS = model.SLOTS
ALWAYS = 0x20


def random_vector(seed, **bytes_at):
    data = bytearray(random.Random(seed).randbytes(72))
    for name, value in bytes_at.items():
        data[int(name[1:])] = value
    return int.from_bytes(data, "little")


def set_word(vector, first, value):
    data = bytearray(vector.to_bytes(72, "little"))
    data[first:first + 4] = value.to_bytes(4, "big")
    return int.from_bytes(data, "little")


def get_word(vector, first):
    return int.from_bytes(vector.to_bytes(72, "little")[first:first + 4], "big")


def get_byte(vector, index):
    return vector.to_bytes(72, "little")[index]


def new_tile(enables=None, seed=1):
    tile = model.Tile(SLOTS)
    rng = random.Random(seed)
    tile.config = [rng.getrandbits(32) for _ in range(32)]
    tile.config[0] = (1 << SLOTS) - 1 if enables is None else enables
    return tile


def only_slot(word, slot=0):
    words = [0] * SLOTS
    words[slot] = word
    return words


def run_op(operation, a, b, seed, dest=8, immediate=False, tile=None):
    """Place A in bytes 0..3 and B in bytes 4..7, and run one slot."""
    tile = tile or new_tile()
    vector = set_word(set_word(random_vector(seed), 0, a), 4, b)
    word = model.encode_action(operation, (0, 1, 2, 3), (4, 5, 6, 7), dest=dest,
                               immediate=immediate)
    output, flags = tile.apply(vector, only_slot(word))
    return vector, output, flags


def result_of(operation, a, b, seed=10):
    _, output, _ = run_op(operation, a, b, seed)
    return get_word(output, 8)


def outcome_of(operation, a, b, seed=11, dest=100):
    vector, output, flags = run_op(operation, a, b, seed, dest=dest)
    bit = dest % 16
    assert (flags ^ model.predicates(vector)) & ~(1 << bit) & 0xFFFF == 0
    assert output & ~(0xFFFF << (66 * 8)) == vector & ~(0xFFFF << (66 * 8))
    return flags >> bit & 1


# Action word

def test_action_word_fields():
    word = model.encode_action("ADD", (1, 2, 3, 4), (5, 6, 7, 8), dest=0x45, mask=0xA,
                               pred=0x2B, immediate=True)
    expected = (0x21 | 1 << 6 | 2 << 13 | 3 << 20 | 4 << 27 | 5 << 34 | 6 << 41 | 7 << 48
                | 8 << 55 | 0x45 << 62 | 0xA << 69 | 0x2B << 73)
    assert word == expected
    assert model.pack_actions([1, 2]) == 1 | 2 << 80
    assert model.unpack_actions(3 << 80, 2) == [0, 3]


# Operations

def test_add_sub_wrap():
    assert result_of("ADD", 0xFFFFFFFF, 1) == 0
    assert result_of("ADD", 0x12345678, 0x11111111) == 0x23456789
    assert result_of("SUB", 0, 1) == 0xFFFFFFFF
    assert result_of("SUB", 0x80000000, 0x7FFFFFFF) == 1


def test_saturating_unsigned():
    assert result_of("ADDSU", 0xFFFFFFF0, 0x20) == 0xFFFFFFFF
    assert result_of("ADDSU", 0xFFFFFFFE, 1) == 0xFFFFFFFF
    assert result_of("ADDSU", 1, 2) == 3
    assert result_of("SUBSU", 1, 2) == 0
    assert result_of("SUBSU", 5, 3) == 2
    assert result_of("SUBSU", 0x80000000, 0x80000000) == 0


def test_saturating_signed():
    assert result_of("ADDSS", 0x7FFFFFFF, 1) == 0x7FFFFFFF
    assert result_of("ADDSS", 0x80000000, 0xFFFFFFFF) == 0x80000000
    assert result_of("ADDSS", 0xFFFFFFFF, 0xFFFFFFFF) == 0xFFFFFFFE
    assert result_of("ADDSS", 0x7FFFFFFF, 0x80000000) == 0xFFFFFFFF
    assert result_of("SUBSS", 0x80000000, 1) == 0x80000000
    assert result_of("SUBSS", 0x7FFFFFFF, 0xFFFFFFFF) == 0x7FFFFFFF
    assert result_of("SUBSS", 5, 7) == 0xFFFFFFFE
    assert result_of("SUBSS", 0, 0x80000000) == 0x7FFFFFFF


def test_logic():
    a, b = 0xF0F01234, 0xFF00FF00
    assert result_of("AND", a, b) == 0xF0001200
    assert result_of("OR", a, b) == 0xFFF0FF34
    assert result_of("XOR", a, b) == 0x0FF0ED34
    assert result_of("ANDN", a, b) == 0x00F00034


def test_shift_rotate():
    assert result_of("SHL", 0x80000001, 1) == 0x00000002
    assert result_of("SHL", 0x00000001, 0x21) == 0x00000002
    assert result_of("SHR", 0x80000000, 31) == 0x00000001
    assert result_of("SHR", 0xFFFFFFFF, 0xFFFFFFFC) == 0x0000000F
    assert result_of("SAR", 0x80000000, 31) == 0xFFFFFFFF
    assert result_of("SAR", 0x40000000, 30) == 0x00000001
    assert result_of("ROL", 0x80000001, 1) == 0x00000003
    assert result_of("ROL", 0x12345678, 8) == 0x34567812
    assert result_of("ROL", 0x12345678, 0x20) == 0x12345678


def test_min_max_mov():
    assert result_of("MINU", 0x80000000, 1) == 1
    assert result_of("MAXU", 0x80000000, 1) == 0x80000000
    assert result_of("MINS", 0x80000000, 1) == 0x80000000
    assert result_of("MAXS", 0x80000000, 1) == 1
    assert result_of("MINS", 0xFFFFFFFF, 0xFFFFFFFE) == 0xFFFFFFFE
    assert result_of("MOV", 0x11111111, 0xCAFEF00D) == 0xCAFEF00D


def test_compares():
    cases = [
        ("EQ", 7, 7, 1), ("EQ", 7, 8, 0),
        ("NE", 7, 7, 0), ("NE", 7, 8, 1),
        ("LTU", 0xFFFFFFFF, 1, 0), ("LTU", 1, 0xFFFFFFFF, 1), ("LTU", 5, 5, 0),
        ("LEU", 5, 5, 1), ("LEU", 6, 5, 0),
        ("LTS", 0xFFFFFFFF, 1, 1), ("LTS", 1, 0xFFFFFFFF, 0), ("LTS", 5, 5, 0),
        ("LES", 0x80000000, 0x80000000, 1), ("LES", 0x7FFFFFFF, 0x80000000, 0),
    ]
    for index, (operation, a, b, expected) in enumerate(cases):
        dest = (13 * index) % 128
        assert outcome_of(operation, a, b, seed=index, dest=dest) == expected, operation


def test_nop_and_reserved_codes():
    for code in [0] + list(range(26, 32)):
        for immediate in (False, True):
            vector, output, _ = run_op(code, 0x01020304, 0x05060708, seed=code,
                                       immediate=immediate)
            assert output == vector, (code, immediate)


def test_immediate_form():
    tile = new_tile(enables=(1 << SLOTS) - 1 | 0xABCD0000, seed=3)
    vector = random_vector(4)
    for word_index, bits_6_5 in [(1, 0), (31, 3), (17, 2), (0, 1)]:
        b_sel = ((bits_6_5 << 5) | word_index, 71, 9, 127)
        action = model.encode_action("MOV", (0, 1, 2, 3), b_sel, dest=20,
                                     immediate=True)
        output, _ = tile.apply(vector, only_slot(action))
        expected = tile.config[word_index] if word_index else 0
        assert get_word(output, 20) == expected, word_index
    _, output, _ = run_op("ADD", 5, 0xFFFFFFFF, seed=5, immediate=True, tile=tile)
    assert get_word(output, 8) == (5 + tile.config[4]) & 0xFFFFFFFF


def test_selects_past_71():
    vector = random_vector(6, b71=0x5A)
    action = model.encode_action("MOV", b_sel=(71, 72, 127, 100), dest=0)
    output, _ = new_tile().apply(vector, only_slot(action))
    assert get_word(output, 0) == 0x5A000000
    action = model.encode_action("OR", (72, 127, 71, 99), (71, 71, 80, 126), dest=30)
    output, _ = new_tile().apply(vector, only_slot(action))
    assert get_word(output, 30) == 0x5A5A5A00


def test_operands_read_input_vector():
    vector = random_vector(7, b40=0x11, b41=0x22, b42=0x33, b43=0x44)
    first = model.encode_action("MOV", b_sel=(72, 72, 72, 72), dest=40)
    second = model.encode_action("MOV", b_sel=(40, 41, 42, 43), dest=50)
    words = [0] * SLOTS
    words[0], words[1] = first, second
    output, _ = new_tile().apply(vector, words)
    assert get_word(output, 40) == 0
    assert get_word(output, 50) == 0x11223344


# Predicates and enables

def test_predicate_select():
    rng = random.Random(8)
    for index in range(16):
        for value in (0, 1):
            pred_bits = rng.getrandbits(16) & ~(1 << index) | (value << index)
            vector = random_vector(index, b66=pred_bits >> 8, b67=pred_bits & 0xFF)
            cases = [
                (index, value),
                (0x10 | index, 1 - value),
                (0x20 | rng.getrandbits(5), 1),
            ]
            for pred, acts in cases:
                action = model.encode_action("MOV", b_sel=(72, 72, 72, 72), dest=4,
                                             pred=pred)
                output, _ = new_tile().apply(set_word(vector, 4, 0xFFFFFFFF),
                                             only_slot(action))
                assert (get_word(output, 4) == 0) == bool(acts), (index, value, pred)


def test_slot_enable():
    vector = random_vector(9, b12=0x77)
    for slot in range(SLOTS):
        enables = ((1 << SLOTS) - 1) & ~(1 << slot) | 0xFFFF0000
        action = model.encode_action("MOV", b_sel=(72, 72, 72, 72), dest=12, mask=1)
        output, _ = new_tile(enables).apply(vector, only_slot(action, slot))
        assert output == vector, slot
        output, _ = new_tile().apply(vector, only_slot(action, slot))
        assert get_byte(output, 12) == 0, slot


# Merge

def test_merge_priority():
    vector = random_vector(12)
    for slot in range(SLOTS):
        vector = set_word(vector, 4 * slot, 0x10101010 * (slot + 1))
    words = [model.encode_action("MOV", b_sel=tuple(range(4 * s, 4 * s + 4)), dest=60)
             for s in range(SLOTS)]

    # Highest acting slot wins
    output, _ = new_tile().apply(vector, words)
    assert get_word(output, 60) == 0x10101010 * SLOTS
    losing = list(words)
    losing[-1] = model.encode_action("MOV", b_sel=(0, 1, 2, 3), dest=60,
                                     pred=0x10 | 5)
    pred_vector = vector | (1 << (67 * 8 + 5))
    output, _ = new_tile().apply(pred_vector, losing)
    assert get_word(output, 60) == 0x10101010 * (SLOTS - 1)

    # Masked bytes keep lower slots
    words = [0] * SLOTS
    words[0] = model.encode_action("MOV", b_sel=(0, 1, 2, 3), dest=20)
    words[1] = model.encode_action("MOV", b_sel=(4, 5, 6, 7), dest=22, mask=0b1010)
    output, _ = new_tile().apply(vector, words)
    assert get_word(output, 20) == 0x10101020
    assert get_byte(output, 24) == get_byte(vector, 24)
    assert get_byte(output, 25) == 0x20

    # Compare against byte 67 write
    true_compare = model.encode_action("EQ", (72,) * 4, (72,) * 4, dest=3)
    false_compare = model.encode_action("NE", (72,) * 4, (72,) * 4, dest=19)
    byte_zero = model.encode_action("MOV", b_sel=(72, 72, 72, 72), dest=64, mask=0b1000)
    byte_ones = model.encode_action("MOV", b_sel=(10, 10, 10, 10), dest=67, mask=1)
    vector = random_vector(13, b10=0xFF, b67=0xA5)
    for low, high, expected in [
        (true_compare, byte_zero, 0x00),
        (byte_zero, true_compare, 0x08),
        (byte_ones, false_compare, 0xF7),
        (false_compare, byte_ones, 0xFF),
    ]:
        words = [0] * SLOTS
        words[0], words[SLOTS - 1] = low, high
        output, flags = new_tile().apply(vector, words)
        assert get_byte(output, 67) == expected
        assert flags & 0xFF == expected


def test_protected_bits():
    for seed, start in enumerate([0x00, 0xFF, 0xA6, 0x5D]):
        vector = random_vector(seed, b68=start)
        for value in (0x00, 0xFF, 0x03, 0xFC):
            vector = set_word(vector, 0, value * 0x01010101)
            for dest, mask in [(68, 0b0001), (67, 0b0010), (66, 0b0100), (65, 0b1000)]:
                action = model.encode_action("MOV", b_sel=(0, 1, 2, 3), dest=dest,
                                             mask=mask)
                output, _ = new_tile().apply(vector, only_slot(action, SLOTS - 1))
                assert get_byte(output, 68) == (start & 0xFC) | (value & 0x03)
                assert output ^ vector == (start ^ get_byte(output, 68)) << (68 * 8)


def test_offsets_past_71():
    vector = set_word(random_vector(14), 0, 0xA1B2C3D4)
    for dest, written in [(68, 4), (69, 3), (70, 2), (71, 1), (72, 0), (99, 0), (127, 0)]:
        action = model.encode_action("MOV", b_sel=(0, 1, 2, 3), dest=dest)
        output, _ = new_tile().apply(vector, only_slot(action))
        assert output >> 576 == 0
        changed = [i for i in range(72) if get_byte(output, i) != get_byte(vector, i)]
        expected = [0xA1, 0xB2, 0xC3, 0xD4][:written]
        got = [get_byte(output, dest + j) for j in range(written)]
        if dest == 68:
            expected[0] = (get_byte(vector, 68) & 0xFC) | (0xA1 & 0x03)
        assert got == expected, dest
        assert all(dest <= i < dest + written for i in changed), dest
    assert outcome_of("EQ", 1, 1, dest=127) == 1


def test_flags_are_output_predicates():
    vector = random_vector(15, b66=0x12, b67=0x34)
    action = model.encode_action("MOV", b_sel=(72, 72, 0, 1), dest=64)
    vector = set_word(vector, 0, 0xBEEF0000)
    output, flags = new_tile().apply(vector, only_slot(action))
    assert flags == 0xBEEF


# Block

def configured_block(seed=20):
    block = model.Block(SLOTS)
    rng = random.Random(seed)
    for tile in range(8):
        block.write_config(tile, 0, (1 << SLOTS) - 1)
        for word in range(1, 32):
            block.write_config(tile, word, rng.getrandbits(32))
    block.release()
    return block


def even_parity(vector):
    return sum((bin(b).count("1") & 1) << i for i, b in enumerate(vector.to_bytes(72, "little")))


def test_parity_check_and_forced_drop():
    block = configured_block()
    clear = random_vector(21, b68=0x00)
    reserved = random_vector(22, b68=0xF8)
    marked = random_vector(23, b68=0x04)
    all_set = random_vector(24, b68=0xFE)
    sent = [
        (clear, even_parity(clear), 0x00),
        (clear, even_parity(clear) ^ (1 << 30), 0x05),
        (clear, even_parity(clear) ^ (1 << 68), 0x05),
        (reserved, even_parity(reserved), 0xF8),
        (reserved, even_parity(reserved) ^ (1 << 71), 0xFD),
        (marked, even_parity(marked), 0x05),
        (all_set, even_parity(all_set), 0xFF),
    ]
    received = []
    for cycle in range(len(sent) + 70):
        if cycle < len(sent):
            out = block.step(1, sent[cycle][0], sent[cycle][1])
        else:
            out = block.step()
        if out.hv_out_valid:
            received.append((out.hv_out_data, out.hv_out_parity))
    assert len(received) == len(sent)
    for (vector, _, flags), (data, parity) in zip(sent, received):
        assert get_byte(data, 68) == flags
        assert data ^ vector == (flags ^ get_byte(vector, 68)) << (68 * 8)
        assert parity == even_parity(data)

    # Egress overrides a cleared drop
    clear_drop = model.encode_action("AND", (72,) * 4, (72,) * 4, dest=68, mask=1)
    act = [0] * 8
    act[3] = model.pack_actions(only_slot(clear_drop))
    vector = random_vector(25, b68=0x00)
    outputs = [block.step(1, vector, even_parity(vector) ^ 1, act)]
    outputs += [block.step(act=act) for _ in range(61)]
    assert outputs[60].hv_out_valid
    assert get_byte(outputs[60].hv_out_data, 68) == 0x05


def test_schedule_latency():
    block = model.Block(SLOTS)
    for tile in range(8):
        block.write_config(tile, 0, 1)
        block.write_config(tile, 1, 0x80 | tile)
        block.write_config(tile, 2, 0x40)
    block.release()
    start = 5
    for _ in range(start):
        assert block.step().hv_out_valid == 0
    vectors = [random_vector(30 + i, b68=0x00) for i in range(3)]

    # Drive the wrong immediate outside the sampling cycle to catch early or late sampling
    def marker(tile, word):
        return model.pack_actions(only_slot(model.encode_action(
            "MOV", b_sel=(word, 0, 0, 0), dest=61 + tile % 2, mask=0b1000,
            immediate=True)))

    outputs = []
    for offset in range(70):
        act = []
        for tile in range(8):
            index = offset - 2 - 7 * tile
            act.append(marker(tile, 1) if 0 <= index < 3 else marker(tile, 2))
        if offset < 3:
            vector = vectors[offset]
            outputs.append(block.step(1, vector, even_parity(vector), act))
        else:
            outputs.append(block.step(act=act))
    valid_at = [offset for offset, out in enumerate(outputs) if out.hv_out_valid]
    assert valid_at == [60, 61, 62]
    for index, offset in enumerate(valid_at):
        data = outputs[offset].hv_out_data
        assert get_byte(data, 64) == 0x86
        assert get_byte(data, 65) == 0x87
        assert data ^ vectors[index] == (data ^ vectors[index]) & (0xFFFF << (64 * 8))
    for tile in range(8):
        first = 9 + 7 * tile
        assert outputs[first - 1].flags[tile] == 0, tile
        for index in range(3):
            expected = model.predicates(vectors[index])
            assert outputs[first + index].flags[tile] == expected, (tile, index)
        assert outputs[first + 10].flags[tile] == outputs[first + 2].flags[tile]


def test_drain_and_violation():
    block = model.Block(SLOTS)
    assert block.status() == 0b011 | SLOTS << 8
    vector = random_vector(40)
    block.step(1, vector, even_parity(vector))
    assert block.status() & 0b100
    assert all(not block.step().hv_out_valid for _ in range(70))
    block.core_reset()
    block.release()
    assert block.status() == SLOTS << 8
    with pytest.raises(RuntimeError):
        block.write_config(0, 1, 5)

    # Vector sent during hold
    block.request_drain()
    block.step(1, vector, even_parity(vector))
    outputs = block.drain()
    assert len(outputs) >= 71
    assert sum(out.hv_out_valid for out in outputs) == 1
    assert outputs[-1].hv_in_hold == 1
    block.write_config(0, 1, 5)
    assert block.read_config(0, 1) == 5


def test_package_constants():
    assert model.package_mismatches(model.read_package()) == []
    text = model.PACKAGE_PATH.read_text()
    for before, after in [("ACT_DEST = 62", "ACT_DEST = 61"),
                          ("OP_LES  = 5'd25", "OP_LES  = 5'd26"),
                          (f"SLOTS = {SLOTS};", "SLOTS = 6;")]:
        assert before in text
        assert model.package_mismatches(model.read_package(text.replace(before, after)))


# Case files

def test_case_files_replay(tmp_path):
    first, second = gen_cases.write_all(tmp_path)
    assert gen_cases.check_all(tmp_path) == []
    original = first.read_text()

    # Flip one expected bit
    lines = original.splitlines()
    entries = [i for i, line in enumerate(lines) if not line.startswith("//")]
    target = entries[1 + 32 + 2]
    lines[target] = format(int(lines[target], 16) ^ 1, f"0{len(lines[target])}x")
    first.write_text("\n".join(lines) + "\n")
    assert any("does not match the model" in p for p in gen_cases.check_all(tmp_path))

    # Add a stray line
    first.write_text(original + "0x12\n")
    assert any("not a hexadecimal entry" in p for p in gen_cases.check_all(tmp_path))

    first.write_text(original)
    second.unlink()
    assert gen_cases.check_all(tmp_path)

    # Coverage catches short lists
    config, records = gen_cases.read_cases(first)
    assert gen_cases.missing_coverage("a", config, records) == []
    assert gen_cases.missing_coverage("a", config, records[:40])


# Broken models

def lowest_slot_wins(self, vector, results):
    data = model.to_bytes(vector)
    for slot_result in sorted(results, key=lambda r: r.slot, reverse=True):
        for byte, (bits, value) in slot_result.writes.items():
            data[byte] = (data[byte] & ~bits) | (value & bits)
    return model.from_bytes(data)


def wrapping_execute(operation, a, b, original=model.execute):
    if operation == 3:
        return (a + b) & 0xFFFFFFFF
    return original(operation, a, b)


def ignore_invert(self, action, pred_bits):
    if action.pred >> 5 & 1:
        return True
    return bool(pred_bits >> (action.pred & 0xF) & 1)


def enables_as_immediate(self, data, action, original=model.Tile.operands):
    a, b = original(self, data, action)
    if action.immediate and action.b_sel[0] & 0x1F == 0:
        b = self.config[0]
    return a, b


MUTANTS = {
    "lowest slot wins": (("Tile", "merge", lowest_slot_wins), test_merge_priority),
    "no protected bits": ((None, "FLAGS_PROTECTED", 0), test_protected_bits),
    "latency 59": ((None, "BLOCK_LATENCY", 59), test_schedule_latency),
    "no parity check": ((None, "ingress", lambda vector, parity: vector),
                        test_parity_check_and_forced_drop),
    "wrapping ADDSU": ((None, "execute", wrapping_execute), test_saturating_unsigned),
    "no predicate invert": (("Tile", "predicate", ignore_invert), test_predicate_select),
    "no forced drop": ((None, "egress", lambda v: (v, model.byte_parity(v))),
                       test_parity_check_and_forced_drop),
    "word 0 as immediate": (("Tile", "operands", enables_as_immediate), test_immediate_form),
}


@pytest.mark.parametrize("name", MUTANTS)
def test_checks_catch_broken_model(name, monkeypatch):
    (owner, attribute, value), check = MUTANTS[name]
    target = getattr(model, owner) if owner else model
    monkeypatch.setattr(target, attribute, value)
    with pytest.raises(AssertionError):
        check()
