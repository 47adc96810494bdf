# Bolson-HVX reference model

import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "hvx_pkg.sv"

# Header vector
BYTES = 72
HV_BITS = BYTES * 8
HEADER_BYTES = 64
SEL_ZERO_FROM = BYTES

# Context word
CTX_BYTE_FLAGS = 68
CTX_BYTE_PRED_HI = 66
CTX_BYTE_PRED_LO = 67
FLAG_BIT_DROP = 0
FLAG_BIT_MIRROR = 1
FLAG_BIT_PARITY = 2
FLAGS_PROTECTED = 0xFC

# Action word
ACT_BITS = 80
SEL_BITS = 7
ACT_OPCODE = 0
ACT_A_SEL = 6
ACT_B_SEL = 34
ACT_DEST = 62
ACT_MASK = 69
ACT_PRED = 73
ACT_RESERVED = 79
OP_IMM_BIT = 5
PRED_ALWAYS_BIT = 5
PRED_INVERT_BIT = 4

# Configuration and schedule
CFG_WORDS = 32
TILES = 8
FIRST_TILE_CYCLE = 2
TILE_SPACING = 7
TILE_LATENCY = 7
BLOCK_LATENCY = 60
HOLD_WAIT = 72

WORD_MASK = 0xFFFFFFFF
SIGN_BIT = 0x80000000

OPCODES = {
    "NOP": 0, "ADD": 1, "SUB": 2, "ADDSU": 3, "SUBSU": 4, "ADDSS": 5,
    "SUBSS": 6, "AND": 7, "OR": 8, "XOR": 9, "ANDN": 10, "SHL": 11,
    "SHR": 12, "SAR": 13, "ROL": 14, "MINU": 15, "MAXU": 16, "MINS": 17,
    "MAXS": 18, "MOV": 19, "EQ": 20, "NE": 21, "LTU": 22, "LEU": 23,
    "LTS": 24, "LES": 25,
}
OPCODE_NAMES = {code: name for name, code in OPCODES.items()}
WRITE_OPS = range(OPCODES["ADD"], OPCODES["MOV"] + 1)
COMPARE_OPS = range(OPCODES["EQ"], OPCODES["LES"] + 1)
PRED_ALWAYS = 1 << PRED_ALWAYS_BIT


# Package parsing

_SIZED = re.compile(r"(\d+)'([hdb])([0-9a-fA-F_]+)")
_LOCALPARAM = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
_OPCODE_ENUM = re.compile(r"typedef\s+enum[^{]*\{([^}]*)\}\s*base_op_t")
_ENUM_ITEM = re.compile(r"\b(OP_\w+)\s*=\s*(\d+'[hdb][0-9a-fA-F_]+|\d+)")


def _literal(text):
    match = _SIZED.fullmatch(text.strip())
    if match:
        base = {"h": 16, "d": 10, "b": 2}[match.group(2)]
        return int(match.group(3).replace("_", ""), base)
    return int(text.strip())


def _evaluate(expression, known):
    tokens = re.findall(r"\d+'[hdb][0-9a-fA-F_]+|\w+|<<|>>|[-+*/%()]|\S", expression)
    pieces = []
    for token in tokens:
        if token in known:
            pieces.append(str(known[token]))
        elif re.fullmatch(r"\d+'[hdb][0-9a-fA-F_]+|\d+", token):
            pieces.append(str(_literal(token)))
        elif token == "/":
            pieces.append("//")
        elif token in ("+", "-", "*", "%", "(", ")", "<<", ">>"):
            pieces.append(token)
        else:
            return None
    return eval(" ".join(pieces), {"__builtins__": {}}, {})


def read_package(text=None):
    """Return the integer localparams and opcodes of hvx_pkg as a dict.

    The opcode names are also listed under base_op_t. A localparam whose
    expression cannot be evaluated here is left out, so it shows as missing
    if the model needs it.
    """
    if text is None:
        text = PACKAGE_PATH.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    values = {}
    for name, expression in _LOCALPARAM.findall(text):
        value = _evaluate(expression, values)
        if value is not None:
            values[name] = value
    enum = _OPCODE_ENUM.search(text)
    if enum is None:
        raise ValueError("hvx_pkg has no base_op_t enum")
    opcodes = {name: _literal(literal) for name, literal in _ENUM_ITEM.findall(enum.group(1))}
    values.update(opcodes)
    values["base_op_t"] = sorted(opcodes)
    if "SLOTS" not in values:
        raise ValueError("hvx_pkg has no SLOTS localparam")
    return values


def package_mismatches(values):
    """List every constant of the package that disagrees with this model."""
    expected = {
        "BYTES": BYTES, "HV_BITS": HV_BITS, "HEADER_BYTES": HEADER_BYTES,
        "CTX_BYTE_FLAGS": CTX_BYTE_FLAGS, "CTX_BYTE_PRED_HI": CTX_BYTE_PRED_HI,
        "CTX_BYTE_PRED_LO": CTX_BYTE_PRED_LO, "FLAG_BIT_DROP": FLAG_BIT_DROP,
        "FLAG_BIT_MIRROR": FLAG_BIT_MIRROR, "FLAG_BIT_PARITY": FLAG_BIT_PARITY,
        "FLAGS_PROTECTED": FLAGS_PROTECTED, "ACT_BITS": ACT_BITS,
        "SEL_BITS": SEL_BITS, "ACT_OPCODE": ACT_OPCODE, "ACT_A_SEL": ACT_A_SEL,
        "ACT_B_SEL": ACT_B_SEL, "ACT_DEST": ACT_DEST, "ACT_MASK": ACT_MASK,
        "ACT_PRED": ACT_PRED, "ACT_RESERVED": ACT_RESERVED,
        "OP_IMM_BIT": OP_IMM_BIT, "PRED_ALWAYS_BIT": PRED_ALWAYS_BIT,
        "PRED_INVERT_BIT": PRED_INVERT_BIT, "CFG_WORDS": CFG_WORDS,
        "TILES": TILES, "HOLD_WAIT": HOLD_WAIT, "BLOCK_LATENCY": BLOCK_LATENCY,
    }
    expected.update({f"OP_{name}": code for name, code in OPCODES.items()})
    problems = []
    for name, value in expected.items():
        if name not in values:
            problems.append(f"{name} missing from hvx_pkg")
        elif values[name] != value:
            problems.append(f"{name} is {values[name]} in hvx_pkg, model has {value}")
    extra = [name for name in values.get("base_op_t", []) if name not in expected]
    problems.extend(f"{name} in hvx_pkg is unknown to the model" for name in extra)
    if not 2 <= values.get("SLOTS", 0) <= 5:
        problems.append(f"SLOTS is {values.get('SLOTS')}, allowed 2 to 5")
    return problems


SLOTS = read_package()["SLOTS"]


# Vector bytes and parity

def to_bytes(vector):
    return bytearray(vector.to_bytes(BYTES, "little"))


def from_bytes(data):
    return int.from_bytes(bytes(data), "little")


def predicates(vector):
    data = to_bytes(vector)
    return (data[CTX_BYTE_PRED_HI] << 8) | data[CTX_BYTE_PRED_LO]


def byte_parity(vector):
    data = to_bytes(vector)
    parity = 0
    for index, value in enumerate(data):
        parity |= (bin(value).count("1") & 1) << index
    return parity


def to_signed(value):
    return value - (1 << 32) if value & SIGN_BIT else value


def clamp_signed(value):
    return max(-(1 << 31), min((1 << 31) - 1, value)) & WORD_MASK


# Action word fields

@dataclass(frozen=True)
class Action:
    opcode: int
    a_sel: tuple
    b_sel: tuple
    dest: int
    mask: int
    pred: int
    reserved: int

    @property
    def immediate(self):
        return (self.opcode >> OP_IMM_BIT) & 1

    @property
    def operation(self):
        return self.opcode & 0x1F


def decode_action(word):
    def field_at(lsb, width):
        return (word >> lsb) & ((1 << width) - 1)

    return Action(
        opcode=field_at(ACT_OPCODE, 6),
        a_sel=tuple(field_at(ACT_A_SEL + SEL_BITS * j, SEL_BITS) for j in range(4)),
        b_sel=tuple(field_at(ACT_B_SEL + SEL_BITS * j, SEL_BITS) for j in range(4)),
        dest=field_at(ACT_DEST, 7),
        mask=field_at(ACT_MASK, 4),
        pred=field_at(ACT_PRED, 6),
        reserved=field_at(ACT_RESERVED, 1),
    )


def encode_action(operation, a_sel=(0, 0, 0, 0), b_sel=(0, 0, 0, 0), dest=0,
                  mask=0xF, pred=PRED_ALWAYS, immediate=False, reserved=0):
    if isinstance(operation, str):
        operation = OPCODES[operation]
    word = ((operation & 0x1F) | (int(bool(immediate)) << OP_IMM_BIT)) << ACT_OPCODE
    for j in range(4):
        word |= (a_sel[j] & 0x7F) << (ACT_A_SEL + SEL_BITS * j)
        word |= (b_sel[j] & 0x7F) << (ACT_B_SEL + SEL_BITS * j)
    word |= (dest & 0x7F) << ACT_DEST
    word |= (mask & 0xF) << ACT_MASK
    word |= (pred & 0x3F) << ACT_PRED
    word |= (reserved & 1) << ACT_RESERVED
    return word


def pred_true_when(index, invert=False):
    return (index & 0xF) | (int(bool(invert)) << PRED_INVERT_BIT)


def pack_actions(words):
    packed = 0
    for slot, word in enumerate(words):
        packed |= (word & ((1 << ACT_BITS) - 1)) << (ACT_BITS * slot)
    return packed


def unpack_actions(packed, slots=SLOTS):
    if isinstance(packed, (list, tuple)):
        if len(packed) != slots:
            raise ValueError(f"expected {slots} action words, got {len(packed)}")
        return list(packed)
    return [(packed >> (ACT_BITS * slot)) & ((1 << ACT_BITS) - 1) for slot in range(slots)]


# Operations

def execute(operation, a, b):
    """Return the 32-bit result, a bool for a compare, or None for no write."""
    shift = b & 0x1F
    sa, sb = to_signed(a), to_signed(b)
    results = {
        1: lambda: (a + b) & WORD_MASK,
        2: lambda: (a - b) & WORD_MASK,
        3: lambda: min(a + b, WORD_MASK),
        4: lambda: max(a - b, 0),
        5: lambda: clamp_signed(sa + sb),
        6: lambda: clamp_signed(sa - sb),
        7: lambda: a & b,
        8: lambda: a | b,
        9: lambda: a ^ b,
        10: lambda: a & ~b & WORD_MASK,
        11: lambda: (a << shift) & WORD_MASK,
        12: lambda: a >> shift,
        13: lambda: (sa >> shift) & WORD_MASK,
        14: lambda: ((a << shift) | (a >> (32 - shift))) & WORD_MASK,
        15: lambda: min(a, b),
        16: lambda: max(a, b),
        17: lambda: min(sa, sb) & WORD_MASK,
        18: lambda: max(sa, sb) & WORD_MASK,
        19: lambda: b,
        20: lambda: a == b,
        21: lambda: a != b,
        22: lambda: a < b,
        23: lambda: a <= b,
        24: lambda: sa < sb,
        25: lambda: sa <= sb,
    }
    if operation not in results:
        return None
    return results[operation]()


# Tile

@dataclass
class SlotResult:
    slot: int
    action: Action
    enabled: bool
    predicate: bool
    a: int
    b: int
    result: object
    writes: dict = field(default_factory=dict)

    @property
    def acting(self):
        return self.enabled and self.predicate


class Tile:
    def __init__(self, slots=SLOTS):
        if not 2 <= slots <= 5:
            raise ValueError(f"SLOTS must be 2 to 5, got {slots}")
        self.slots = slots
        self.config = [0] * CFG_WORDS

    def write_config(self, word, value):
        self.config[word] = value & WORD_MASK

    def operands(self, data, action):
        def select(index):
            return data[index] if index < SEL_ZERO_FROM else 0

        a = int.from_bytes(bytes(select(s) for s in action.a_sel), "big")
        if action.immediate:
            # Word 0 holds the slot enables and is never an immediate.
            word = action.b_sel[0] & 0x1F
            b = self.config[word] if word else 0
        else:
            b = int.from_bytes(bytes(select(s) for s in action.b_sel), "big")
        return a, b

    def predicate(self, action, pred_bits):
        if action.pred >> PRED_ALWAYS_BIT & 1:
            return True
        value = bool(pred_bits >> (action.pred & 0xF) & 1)
        return not value if action.pred >> PRED_INVERT_BIT & 1 else value

    def slot_writes(self, action, result):
        """Map vector byte to (bit mask, value) for one acting slot."""
        writes = {}
        if action.operation in COMPARE_OPS:
            bit = action.dest % 16
            byte = CTX_BYTE_PRED_LO - bit // 8
            writes[byte] = (1 << (bit % 8), int(result) << (bit % 8))
        elif action.operation in WRITE_OPS:
            for j in range(4):
                byte = action.dest + j
                if not action.mask >> j & 1 or byte >= BYTES:
                    continue
                bits = 0xFF
                if byte == CTX_BYTE_FLAGS:
                    bits &= ~FLAGS_PROTECTED & 0xFF
                writes[byte] = (bits, (result >> (24 - 8 * j)) & 0xFF)
        return writes

    def evaluate(self, vector, act_in):
        """Return the SlotResult of every slot for one vector."""
        data = to_bytes(vector)
        pred_bits = predicates(vector)
        results = []
        for slot, word in enumerate(unpack_actions(act_in, self.slots)):
            action = decode_action(word)
            a, b = self.operands(data, action)
            result = execute(action.operation, a, b)
            slot_result = SlotResult(
                slot=slot, action=action,
                enabled=bool(self.config[0] >> slot & 1),
                predicate=self.predicate(action, pred_bits),
                a=a, b=b, result=result)
            if slot_result.acting and result is not None:
                slot_result.writes = self.slot_writes(action, result)
            results.append(slot_result)
        return results

    def merge(self, vector, results):
        data = to_bytes(vector)
        for slot_result in sorted(results, key=lambda r: r.slot):
            for byte, (bits, value) in slot_result.writes.items():
                data[byte] = (data[byte] & ~bits) | (value & bits)
        return from_bytes(data)

    def apply(self, vector, act_in):
        """Return (output vector, flags) of the tile for one vector."""
        output = self.merge(vector, self.evaluate(vector, act_in))
        return output, predicates(output)


# Ingress and egress

def ingress(vector, parity):
    if byte_parity(vector) ^ (parity & ((1 << BYTES) - 1)) == 0:
        return vector
    data = to_bytes(vector)
    data[CTX_BYTE_FLAGS] |= (1 << FLAG_BIT_DROP) | (1 << FLAG_BIT_PARITY)
    return from_bytes(data)


def egress(vector):
    data = to_bytes(vector)
    if data[CTX_BYTE_FLAGS] >> FLAG_BIT_PARITY & 1:
        data[CTX_BYTE_FLAGS] |= 1 << FLAG_BIT_DROP
    output = from_bytes(data)
    return output, byte_parity(output)


# Block

@dataclass
class BlockOutputs:
    hv_out_valid: int
    hv_out_data: object
    hv_out_parity: object
    flags: tuple
    hv_in_hold: int


@dataclass
class _Flight:
    accepted: int
    vector: int
    next_tile: int = 0


class Block:
    """Cycle-stepped model of bolson_hvx, starting as after both resets."""

    def __init__(self, slots=SLOTS):
        self.slots = slots
        self.tiles = [Tile(slots) for _ in range(TILES)]
        self.cycle = 0
        self.flights = []
        self.pending_flags = []
        self.flags = [0] * TILES
        self.last_data = None
        self.last_parity = None
        self.drain_request = True
        self.state = "DRAINED"
        self.hold_cycles = 0
        self.release_pending = False
        self.drain_violation = False

    # Ring and drain, per transaction

    def read_config(self, tile, word):
        return self.tiles[tile].config[word]

    def write_config(self, tile, word, value):
        if self.state != "DRAINED":
            raise RuntimeError("configuration written while the pipe is not drained")
        self.tiles[tile].write_config(word, value)

    def request_drain(self):
        self.drain_request = True
        if self.state == "RUN":
            self.state = "HOLD"
            self.hold_cycles = 0

    def release(self):
        if self.state == "DRAINED":
            self._run()
        elif self.state == "HOLD":
            self.release_pending = True

    def drain(self):
        """Request a drain and step idle cycles until drained."""
        self.request_drain()
        outputs = []
        while self.state != "DRAINED":
            outputs.append(self.step())
        return outputs

    def status(self):
        return (int(self.drain_request)
                | int(self.state == "DRAINED") << 1
                | int(self.drain_violation) << 2
                | self.slots << 8)

    def core_reset(self):
        self.flights = []
        self.pending_flags = []
        self.flags = [0] * TILES
        self.drain_violation = False
        self.release_pending = False
        self.hold_cycles = 0
        self.state = "DRAINED" if self.drain_request else "RUN"

    def _run(self):
        self.state = "RUN"
        self.drain_request = False
        self.release_pending = False

    # Datapath

    def step(self, hv_in_valid=0, hv_in_data=0, hv_in_parity=0, act=None):
        """Advance one clk cycle. act holds act_t0 to act_t7, None for all zero."""
        cycle = self.cycle
        act = list(act) if act is not None else [0] * TILES
        hold = int(self.state != "RUN")

        # Run the sampling tiles
        for flight in self.flights:
            tile = flight.next_tile
            if tile < TILES and flight.accepted + FIRST_TILE_CYCLE + TILE_SPACING * tile == cycle:
                words = act[tile] if act[tile] is not None else 0
                flight.vector, flags = self.tiles[tile].apply(flight.vector, words)
                self.pending_flags.append((cycle + TILE_LATENCY, tile, flags))
                flight.next_tile += 1

        # Update the flag registers
        due = [entry for entry in self.pending_flags if entry[0] == cycle]
        self.pending_flags = [entry for entry in self.pending_flags if entry[0] != cycle]
        for _, tile, flags in due:
            self.flags[tile] = flags

        # Present the leaving vector
        valid = 0
        leaving = [f for f in self.flights if f.accepted + BLOCK_LATENCY == cycle]
        if leaving:
            flight = leaving[0]
            if flight.next_tile != TILES:
                raise AssertionError("vector left before passing every tile")
            self.last_data, self.last_parity = egress(flight.vector)
            self.flights.remove(flight)
            valid = 1

        # Accept a new vector
        if hv_in_valid:
            if self.state == "DRAINED":
                self.drain_violation = True
            else:
                self.flights.append(_Flight(cycle, ingress(hv_in_data, hv_in_parity)))

        # Advance drain control
        if self.state == "HOLD":
            self.hold_cycles += 1
            if self.hold_cycles >= HOLD_WAIT and not self.flights:
                self.state = "DRAINED"
                if self.release_pending:
                    self._run()

        self.cycle += 1
        return BlockOutputs(valid, self.last_data, self.last_parity, tuple(self.flags), hold)
