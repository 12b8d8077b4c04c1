"""8b/10b coding with running disparity, and the main-link scrambler."""

CONTROL = 0x100

BS = CONTROL | 0xBC
BE = CONTROL | 0xFB
SR = CONTROL | 0x1C
FS = CONTROL | 0xFE
FE = CONTROL | 0xF7
SS = CONTROL | 0x5C
SE = CONTROL | 0xFD

CONTROL_NAMES = {BS: "BS", BE: "BE", SR: "SR", FS: "FS", FE: "FE", SS: "SS", SE: "SE"}

# 5b/6b and 3b/4b codes for negative running disparity, written abcdei and fghj
SIX_BIT = (
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
)
FOUR_BIT = ("1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110")
FOUR_BIT_ALTERNATE = "0111"
SIX_BIT_K28 = "001111"

# balanced blocks that still come in two forms
TWO_FORM_BALANCED = {"111000", "1100"}

K_CODES = tuple((7 << 5) | x for x in (23, 27, 29, 30)) + tuple((y << 5) | 28 for y in range(8))

NEGATIVE = -1
POSITIVE = 1


def complement(block):
    return "".join("1" if bit == "0" else "0" for bit in block)


def block_disparity(block):
    return 2 * block.count("1") - len(block)


def disparity_after(block, disparity):
    balance = block_disparity(block)
    if balance > 0 or block in ("000111", "0011"):
        return POSITIVE
    if balance < 0 or block in ("111000", "1100"):
        return NEGATIVE
    return disparity


def choose_form(block, disparity):
    if disparity == POSITIVE and (block_disparity(block) != 0 or block in TWO_FORM_BALANCED):
        return complement(block)
    return block


def to_code(bits):
    return sum(int(bit) << position for position, bit in enumerate(bits))


def code_bits(code):
    return "".join(str((code >> position) & 1) for position in range(10))


def encode_data(byte, disparity):
    x = byte & 31
    y = byte >> 5
    six = choose_form(SIX_BIT[x], disparity)
    disparity = disparity_after(six, disparity)

    alternate = (disparity == NEGATIVE and x in (17, 18, 20)) or (
        disparity == POSITIVE and x in (11, 13, 14)
    )
    four = FOUR_BIT_ALTERNATE if y == 7 and alternate else FOUR_BIT[y]
    four = choose_form(four, disparity)
    disparity = disparity_after(four, disparity)
    return to_code(six + four), disparity


def encode_control(value, disparity):
    # The negative form is the 6b block, then the data rules for the 4b block
    # with the alternate 7; the positive form is its complement.
    x = value & 31
    y = value >> 5
    six = SIX_BIT_K28 if x == 28 else SIX_BIT[x]
    inner = disparity_after(six, NEGATIVE)
    four = choose_form(FOUR_BIT_ALTERNATE if y == 7 else FOUR_BIT[y], inner)
    bits = six + four
    if disparity == POSITIVE:
        bits = complement(bits)
    return to_code(bits), disparity_after(bits[6:], disparity_after(bits[:6], disparity))


def encode(symbol, disparity):
    if symbol & CONTROL:
        return encode_control(symbol & 0xFF, disparity)
    return encode_data(symbol, disparity)


def build_decode_table():
    table = {}
    symbols = list(range(256)) + [CONTROL | value for value in K_CODES]
    for disparity in (NEGATIVE, POSITIVE):
        for symbol in symbols:
            code, _ = encode(symbol, disparity)
            entry = table.setdefault(code, [symbol, set()])
            if entry[0] != symbol:
                raise ValueError(f"code {code:03x} decodes two ways")
            entry[1].add(disparity)
    return {code: (symbol, frozenset(sides)) for code, (symbol, sides) in table.items()}


DECODE_TABLE = build_decode_table()


def decode(code, disparity):
    """Returns (symbol, code_error, disparity_error, next disparity).

    A code error decodes as data 0x00. The next disparity always follows the
    received sub-blocks, valid or not.
    """
    bits = code_bits(code)
    following = disparity_after(bits[6:], disparity_after(bits[:6], disparity))
    entry = DECODE_TABLE.get(code)
    if entry is None:
        return 0, True, False, following
    symbol, sides = entry
    return symbol, False, disparity not in sides, following


class Encoder:
    def __init__(self):
        self.disparity = NEGATIVE

    def __call__(self, symbol):
        code, self.disparity = encode(symbol, self.disparity)
        return code


class Decoder:
    def __init__(self):
        self.disparity = NEGATIVE
        self.code_errors = 0
        self.disparity_errors = 0

    def __call__(self, code):
        symbol, code_error, disparity_error, self.disparity = decode(code, self.disparity)
        self.code_errors += code_error
        self.disparity_errors += disparity_error
        return symbol


def scramble_byte(lfsr, byte):
    out = 0
    for i in range(8):
        bit = (lfsr >> 15) & 1
        out |= (((byte >> i) & 1) ^ bit) << i
        lfsr = (lfsr << 1) & 0xFFFF
        if bit:
            lfsr ^= 0x0039
    return out, lfsr


class Scrambler:
    """One lane's scrambler; descrambling is the same operation."""

    def __init__(self, enable=True):
        self.enable = enable
        self.lfsr = 0xFFFF
        self.synced = False

    def __call__(self, symbol):
        if symbol == SR:
            self.lfsr = 0xFFFF
            self.synced = True
            return symbol
        out, self.lfsr = scramble_byte(self.lfsr, symbol & 0xFF)
        if symbol & CONTROL or not self.enable:
            return symbol
        return out
