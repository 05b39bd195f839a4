# Field arithmetic and k-point transforms

P = 7 * 2**20 + 1
GENERATOR = 3
TABLE_ORDER = 1024
TABLE_SIZE = TABLE_ORDER // 2


def inverse(value):
    return pow(value, P - 2, P)


def root(order, inverse_root=False):
    value = pow(GENERATOR, (P - 1) // order, P)
    return inverse(value) if inverse_root else value


def size_inverse(n):
    return inverse(n % P)


def bit_reverse(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def twiddle_table(inverse_root=False):
    """Powers w_1024^e for e < 512, as the twiddle tables hold them."""
    step = root(TABLE_ORDER, inverse_root)
    table = [1] * TABLE_SIZE
    for exponent in range(1, TABLE_SIZE):
        table[exponent] = table[exponent - 1] * step % P
    return table


FORWARD_TABLE = twiddle_table(False)
INVERSE_TABLE = twiddle_table(True)


def dit(values, table):
    """Decimation in time: bit-reversed order in, natural order out."""
    data = list(values)
    k = len(data)
    length = 2
    while length <= k:
        half = length // 2
        stride = TABLE_ORDER // length
        for start in range(0, k, length):
            for t in range(half):
                upper = data[start + t]
                lower = data[start + t + half] * table[t * stride] % P
                data[start + t] = (upper + lower) % P
                data[start + t + half] = (upper - lower) % P
        length *= 2
    return data


def dif(values, table):
    """Decimation in frequency: natural order in, bit-reversed order out."""
    data = list(values)
    k = len(data)
    length = k
    while length >= 2:
        half = length // 2
        stride = TABLE_ORDER // length
        for start in range(0, k, length):
            for t in range(half):
                upper = data[start + t]
                lower = data[start + t + half]
                data[start + t] = (upper + lower) % P
                data[start + t + half] = (upper - lower) * table[t * stride] % P
        length //= 2
    return data


def dft(values, step):
    """Plain O(k^2) transform with the k-th root step, for cross-checks."""
    k = len(values)
    powers = [pow(step, exponent, P) for exponent in range(k)]
    return [sum(values[b] * powers[(b * q) % k] for b in range(k)) % P for q in range(k)]


def factors(base, count, scale=1):
    """Factor stream base^m * scale for m < count, as one factor generator gives it."""
    result = []
    value = scale % P
    for _ in range(count):
        result.append(value)
        value = value * base % P
    return result
