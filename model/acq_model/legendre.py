"""Legendre sequence of length 10,223 and its store image."""

from .constants import WEIL_LENGTH


def legendre_sequence():
    """L(t) for t = 0..10222: 1 for a nonzero quadratic residue, else 0."""
    residues = set((x * x) % WEIL_LENGTH for x in range(1, WEIL_LENGTH))
    return [1 if t in residues else 0 for t in range(WEIL_LENGTH)]


def store_words(sequence=None, words=640):
    """Store image: bit t is bit t mod 16 of word t div 16, padded with zero words."""
    sequence = legendre_sequence() if sequence is None else sequence
    image = [0] * words
    for t, bit in enumerate(sequence):
        image[t >> 4] |= bit << (t & 15)
    return image


def store_bit(image, t):
    """Read Legendre bit t from a store image."""
    return (image[t >> 4] >> (t & 15)) & 1


def server_pairs(image, start, offset, count=256):
    """Pairs of the server after a leg_req: (L(t0+i), L(t0+i+w)) for i = 0..count-1."""
    return [(store_bit(image, (start + i) % WEIL_LENGTH), store_bit(image, (start + i + offset) % WEIL_LENGTH))
            for i in range(count)]
