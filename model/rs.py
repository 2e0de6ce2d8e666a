"""Reed-Solomon reference for the decoder: GF(2^8), shortened RS(255,223), t = 16."""

PRIMITIVE = 0x11D
PARITY = 32
T = 16
N_FULL = 255

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a: int, b: int) -> int:
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a: int) -> int:
    # The hardware table maps 0 to 0, and so do we.
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def gf_pow(exponent: int) -> int:
    return EXP[exponent % 255]


def poly_eval(coefficients, x: int) -> int:
    """Evaluate a polynomial given lowest order first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def _generator():
    generator = [1]
    for root in range(PARITY):
        factor = gf_pow(root)
        product = [0] * (len(generator) + 1)
        for index, coefficient in enumerate(generator):
            product[index] ^= gf_mul(coefficient, factor)
            product[index + 1] ^= coefficient
        generator = product
    return generator


GENERATOR = _generator()


def encode(message: bytes) -> bytes:
    """Return the 32 parity bytes of a message of 1 to 223 bytes."""
    if not 1 <= len(message) <= N_FULL - PARITY:
        raise ValueError("message length must be 1 to 223 bytes")
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[PARITY - 1]
        for index in range(PARITY - 1, 0, -1):
            remainder[index] = remainder[index - 1] ^ gf_mul(feedback, GENERATOR[index])
        remainder[0] = gf_mul(feedback, GENERATOR[0])
    return bytes(reversed(remainder))


def syndromes(codeword: bytes):
    """Syndromes of the codeword placed at the top of the full-length frame.

    Symbol t of a shortened codeword takes the locator alpha^(254 - t), which is
    the same as appending 255 - n zero symbols, so the search always starts at
    the same point whatever the length.
    """
    values = []
    for root in range(PARITY):
        accumulator = 0
        for position, symbol in enumerate(codeword):
            accumulator ^= gf_mul(symbol, gf_pow(root * (254 - position)))
        values.append(accumulator)
    return values


def berlekamp_massey(syndrome):
    """Return (sigma[0..16], correction[0..31], length, inverse of the last discrepancy)."""
    sigma = [1] + [0] * T
    correction = [1] + [0] * (2 * T - 1)
    length = 0
    last_inverse = 1
    for step in range(2 * T):
        discrepancy = syndrome[step]
        for index in range(1, T + 1):
            if step - index >= 0:
                discrepancy ^= gf_mul(sigma[index], syndrome[step - index])
        scale = gf_mul(discrepancy, last_inverse)
        updated = [1] + [sigma[index] ^ gf_mul(scale, correction[index - 1]) for index in range(1, T + 1)]
        if discrepancy != 0 and 2 * length <= step:
            length = step + 1 - length
            correction = sigma[:] + [0] * (2 * T - 1 - T)
            last_inverse = gf_inv(discrepancy)
        else:
            correction = [0] + correction[:-1]
        sigma = updated
    return sigma, correction, length, last_inverse


def search_corrections(codeword: bytes, k: int):
    """Error values at every root the search finds inside the codeword.

    The decoder applies these to the readout beats that leave before its
    verdict, whatever the verdict, so the testbench needs them for codewords
    that turn out uncorrectable. Empty when the length exceeds t.
    """
    syndrome = syndromes(codeword)
    if not any(syndrome):
        return {}
    sigma, correction, length, last_inverse = berlekamp_massey(syndrome)
    if length > T:
        return {}
    odd_part = [coefficient if index % 2 else 0 for index, coefficient in enumerate(sigma)]
    reversed_correction = correction[::-1]
    values = {}
    for position in range(len(codeword)):
        if poly_eval(sigma, gf_pow(position + 1)) == 0:
            odd_value = poly_eval(odd_part, gf_pow(position + 1))
            correction_value = poly_eval(reversed_correction, gf_pow(254 - position))
            values[position] = gf_inv(gf_mul(last_inverse, gf_mul(odd_value, correction_value)))
    return values


def decode(codeword: bytes, k: int):
    """Correct a codeword of k message bytes and 32 parity bytes.

    Returns (message, corrected, uncorrectable). An uncorrectable codeword comes
    back unchanged with corrected = 0.
    """
    n = len(codeword)
    if n != k + PARITY or not 1 <= k <= N_FULL - PARITY:
        raise ValueError("codeword must hold k + 32 bytes with k from 1 to 223")
    syndrome = syndromes(codeword)
    message = bytes(codeword[:k])
    if not any(syndrome):
        return message, 0, False

    sigma, correction, length, last_inverse = berlekamp_massey(syndrome)
    odd_part = [coefficient if index % 2 else 0 for index, coefficient in enumerate(sigma)]
    reversed_correction = correction[::-1]

    roots = []
    outside = False
    for position in range(N_FULL):
        if poly_eval(sigma, gf_pow(position + 1)) == 0:
            if position < n:
                roots.append(position)
            else:
                outside = True
    if length > T or outside or len(roots) != length:
        return message, 0, True

    fixed = bytearray(codeword)
    for position in roots:
        odd_value = poly_eval(odd_part, gf_pow(position + 1))
        correction_value = poly_eval(reversed_correction, gf_pow(254 - position))
        fixed[position] ^= gf_inv(gf_mul(last_inverse, gf_mul(odd_value, correction_value)))
    return bytes(fixed[:k]), length, False


if __name__ == "__main__":
    import random

    generator = random.Random(7)
    for trial in range(300):
        k = generator.choice([1, 8, 100, 216, 223, generator.randint(1, 223)])
        message = bytes(generator.randrange(256) for _ in range(k))
        word = bytearray(message + encode(message))
        errors = generator.randint(0, 16)
        for position in generator.sample(range(len(word)), min(errors, len(word))):
            word[position] ^= generator.randint(1, 255)
        result, corrected, bad = decode(bytes(word), k)
        assert not bad and result == message and corrected == min(errors, len(word)), trial
    print("rs self-check passed")
