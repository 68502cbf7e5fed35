"""Random LIKE patterns and rows for the model check and the test cases."""

from pme_model import ANY, ONE, PatternError, compile_like

LOWER = b"abcdefghijklmnopqrstuvwxyz"
PRINTABLE = bytes(range(0x20, 0x7F))
ALPHABETS = {
    "ab": b"ab",
    "abc": b"abc",
    "cased": b"abcABC@`[{",
    "words": LOWER + b" ",
    "printable": PRINTABLE,
    "bytes": bytes(range(256)),
}
ESCAPES = b"\\!#^~"


def random_tokens(rng, alphabet, max_piece=20):
    """Pattern tokens with optional anchors, floating pieces, wildcards and chains."""
    tokens = []
    if rng.random() < 0.6:
        tokens.append(ANY)

    pieces = rng.choice([0, 1, 1, 2, 2, 3, 4])
    for index in range(pieces):
        if index:
            tokens.append(ANY)
            if rng.random() < 0.1:
                tokens.append(ANY)
        length = rng.choice([1, 1, 2, 3, 4, 5, 7, 8, 9, rng.randint(1, max_piece)])
        for _ in range(length):
            if rng.random() < 0.15:
                tokens.append(ONE)
            else:
                tokens.append(rng.choice(alphabet))

    if pieces == 0 and not tokens:
        if rng.random() < 0.7:
            tokens.append(ANY)
    elif rng.random() < 0.6:
        tokens.append(ANY)
    return tokens


def render(tokens, rng, escape=None):
    """LIKE text of tokens; literal %, _ and escape bytes are escaped."""
    text = bytearray()
    for token in tokens:
        if token == ANY:
            text.append(0x25)
        elif token == ONE:
            text.append(0x5F)
        elif escape is not None and (token in (0x25, 0x5F, escape) or rng.random() < 0.05):
            text += bytes([escape, token])
        elif token in (0x25, 0x5F):
            raise PatternError("literal wildcard byte needs an escape")
        else:
            text.append(token)
    return bytes(text)


def random_pattern(rng, alphabet_name=None, max_piece=20):
    """(text, escape, fold, tokens, alphabet) of a compilable random pattern."""
    while True:
        name = alphabet_name or rng.choice(list(ALPHABETS))
        alphabet = ALPHABETS[name]
        tokens = random_tokens(rng, alphabet, max_piece)
        escape = None
        literal = [token for token in tokens if token >= 0]
        if rng.random() < 0.3 or 0x25 in literal or 0x5F in literal:
            escape = rng.choice(ESCAPES)
        fold = rng.random() < 0.3
        text = render(tokens, rng, escape)
        try:
            compile_like(text, None if escape is None else bytes([escape]), fold)
        except PatternError:
            continue
        return text, None if escape is None else bytes([escape]), fold, tokens, alphabet


def swap_case(rng, byte):
    if 0x41 <= byte <= 0x5A or 0x61 <= byte <= 0x7A:
        if rng.random() < 0.5:
            return byte ^ 0x20
    return byte


def instantiate(rng, tokens, alphabet, fold, fill_lengths=(0, 0, 1, 2, 5, 13, 40)):
    """A row that matches the tokens, before any mutation."""
    row = bytearray()
    for token in tokens:
        if token == ANY:
            for _ in range(rng.choice(fill_lengths)):
                row.append(rng.choice(alphabet))
        elif token == ONE:
            row.append(rng.choice(alphabet))
        else:
            row.append(swap_case(rng, token) if fold else token)
    return row


def mutate(rng, row, alphabet):
    row = bytearray(row)
    kind = rng.randrange(4)
    if kind == 0 and row:
        row[rng.randrange(len(row))] = rng.choice(alphabet)
    elif kind == 1:
        row.insert(rng.randint(0, len(row)), rng.choice(alphabet))
    elif kind == 2 and row:
        del row[rng.randrange(len(row))]
    elif row:
        index = rng.randrange(len(row))
        row[index] = swap_case(rng, row[index])
    return row


def random_row(rng, tokens, alphabet, fold, max_random=80):
    """A row near the pattern: an instance, a mutated instance or random bytes."""
    choice = rng.random()
    if choice < 0.45:
        return bytes(instantiate(rng, tokens, alphabet, fold))
    if choice < 0.8:
        row = instantiate(rng, tokens, alphabet, fold)
        for _ in range(rng.choice([1, 1, 1, 2, 3])):
            row = mutate(rng, row, alphabet)
        return bytes(row)
    length = rng.choice([0, 1, 2, 3, rng.randint(0, max_random)])
    return bytes(rng.choice(alphabet) for _ in range(length))
