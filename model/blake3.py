MASK = 0xFFFFFFFF

IV = (
    0x6A09E667,
    0xBB67AE85,
    0x3C6EF372,
    0xA54FF53A,
    0x510E527F,
    0x9B05688C,
    0x1F83D9AB,
    0x5BE0CD19,
)

MESSAGE_SCHEDULE = (2, 6, 3, 10, 7, 0, 4, 13, 1, 11, 12, 5, 9, 14, 15, 8)

CHUNK_START = 1
CHUNK_END = 2
PARENT = 4
ROOT = 8
KEYED_HASH = 16

BLOCK_BYTES = 64
CHUNK_BYTES = 1024

MAC_BITS = 28


def rotate_right(word, count):
    return ((word >> count) | (word << (32 - count))) & MASK


def g_function(state, a, b, c, d, message_x, message_y):
    state[a] = (state[a] + state[b] + message_x) & MASK
    state[d] = rotate_right(state[d] ^ state[a], 16)
    state[c] = (state[c] + state[d]) & MASK
    state[b] = rotate_right(state[b] ^ state[c], 12)
    state[a] = (state[a] + state[b] + message_y) & MASK
    state[d] = rotate_right(state[d] ^ state[a], 8)
    state[c] = (state[c] + state[d]) & MASK
    state[b] = rotate_right(state[b] ^ state[c], 7)


def round_function(state, message):
    # column step
    g_function(state, 0, 4, 8, 12, message[0], message[1])
    g_function(state, 1, 5, 9, 13, message[2], message[3])
    g_function(state, 2, 6, 10, 14, message[4], message[5])
    g_function(state, 3, 7, 11, 15, message[6], message[7])

    # diagonal step
    g_function(state, 0, 5, 10, 15, message[8], message[9])
    g_function(state, 1, 6, 11, 12, message[10], message[11])
    g_function(state, 2, 7, 8, 13, message[12], message[13])
    g_function(state, 3, 4, 9, 14, message[14], message[15])


def compress(cv, block_words, counter, block_len, flags):
    """Return the sixteen output words of one compression."""
    state = list(cv[:8]) + list(IV[:4])
    state += [counter & MASK, (counter >> 32) & MASK, block_len & MASK, flags & MASK]
    message = list(block_words)
    for round_index in range(7):
        round_function(state, message)
        if round_index < 6:
            message = [message[index] for index in MESSAGE_SCHEDULE]
    output = [state[index] ^ state[index + 8] for index in range(8)]
    output += [state[index + 8] ^ cv[index] for index in range(8)]
    return output


def words_from_bytes(data):
    return [int.from_bytes(data[index:index + 4], "little") for index in range(0, len(data), 4)]


def bytes_from_words(words):
    return b"".join(word.to_bytes(4, "little") for word in words)


def chunk_output(cv, chunk, chunk_counter, base_flags):
    """Run one chunk up to its last block and return what its output needs."""
    blocks = [chunk[index:index + BLOCK_BYTES] for index in range(0, len(chunk), BLOCK_BYTES)]
    if not blocks:
        blocks = [b""]
    flags = base_flags | CHUNK_START
    for block in blocks[:-1]:
        cv = compress(cv, words_from_bytes(block), chunk_counter, BLOCK_BYTES, flags)[:8]
        flags = base_flags
    last = blocks[-1]
    padded = last + bytes(BLOCK_BYTES - len(last))
    return cv, words_from_bytes(padded), chunk_counter, len(last), flags | CHUNK_END


def parent_output(key_words, left_cv, right_cv, base_flags):
    return key_words, left_cv + right_cv, 0, BLOCK_BYTES, base_flags | PARENT


def chaining_value(output):
    cv, block_words, counter, block_len, flags = output
    return compress(cv, block_words, counter, block_len, flags)[:8]


def tree_output(key_words, data, base_flags):
    """Merge chunk chaining values the way the reference stack does."""
    chunks = [data[index:index + CHUNK_BYTES] for index in range(0, len(data), CHUNK_BYTES)]
    if not chunks:
        chunks = [b""]
    stack = []
    for chunk_counter, chunk in enumerate(chunks[:-1]):
        cv = chaining_value(chunk_output(key_words, chunk, chunk_counter, base_flags))
        total = chunk_counter + 1
        while total & 1 == 0:
            cv = chaining_value(parent_output(key_words, stack.pop(), cv, base_flags))
            total >>= 1
        stack.append(cv)
    output = chunk_output(key_words, chunks[-1], len(chunks) - 1, base_flags)
    while stack:
        output = parent_output(key_words, stack.pop(), chaining_value(output), base_flags)
    return output


def root_bytes(output, length):
    cv, block_words, _, block_len, flags = output
    result = b""
    output_counter = 0
    while len(result) < length:
        words = compress(cv, block_words, output_counter, block_len, flags | ROOT)
        result += bytes_from_words(words)
        output_counter += 1
    return result[:length]


def blake3_hash(data, length=32):
    return root_bytes(tree_output(list(IV), bytes(data), 0), length)


def blake3_keyed_hash(key_bytes32, data, length=32):
    if len(key_bytes32) != 32:
        raise ValueError("the key is 32 bytes")
    key_words = words_from_bytes(key_bytes32)
    return root_bytes(tree_output(key_words, bytes(data), KEYED_HASH), length)


def line_mac(key_bytes32, line_bytes64, counter, address, level):
    """Return the 28-bit MAC of one 64-byte line."""
    if len(key_bytes32) != 32 or len(line_bytes64) != 64:
        raise ValueError("the key is 32 bytes and the line 64 bytes")
    key_words = words_from_bytes(key_bytes32)
    line_words = words_from_bytes(line_bytes64)
    block_len = address & 0x3FFFFFFF
    output = compress(key_words, line_words, counter & ((1 << 64) - 1), block_len, level)
    return output[0] & ((1 << MAC_BITS) - 1)
