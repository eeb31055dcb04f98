import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import blake3 as model  # noqa: E402

# Published BLAKE3 test vectors: input byte i is i % 251, first 32 output bytes
HASH_VECTORS = {
    0: "af1349b9f5f9a1a6a0404dea36dcc9499bcb25c9adc112b7cc9a93cae41f3262",
    1: "2d3adedff11b61f14c886e35afa036736dcd87a74d27b5c1510225d0f592e213",
    1023: "10108970eeda3eb932baac1428c7a2163b0e924c9a9e25b35bba72b28f70bd11",
    1024: "42214739f095a406f3fc83deb889744ac00df831c10daa55189b5d121c855af7",
    1025: "d00278ae47eb27b34faecf67b4fe263f82d5412916c1ffd97c8cb7fb814b8444",
    2048: "e776b6028c7cd22a4d0ba182a8bf62205d2ef576467e838ed6f2529b85fba24a",
    3072: "b98cb0ff3623be03326b373de6b9095218513e64f1ee2edd2525c7ad1e5cffd2",
    4097: "9b4052b38f1c5fc8b1f9ff7ac7b27cd242487b3d890d15c96a1c25b8aa0fb995",
}

VECTOR_KEY = b"whats the Elvish word for friend"

KEYED_HASH_VECTORS = {
    0: "92b2b75604ed3c761f9d6f62392c8a9227ad0ea3f09573e783f1498a4ed60d26",
    1: "6d7878dfff2f485635d39013278ae14f1454b8c0a3a2d34bc1ab38228a80c95b",
    1024: "75c46f6f3d9eb4f55ecaaee480db732e6c2105546f1e675003687c31719c7ba4",
    2049: "9f29700902f7c86e514ddc4df1e3049f258b2472b6dd5267f61bf13983b78dd5",
}

EMPTY_EXTENDED = (
    "af1349b9f5f9a1a6a0404dea36dcc9499bcb25c9adc112b7cc9a93cae41f3262"
    "e00f03e7b69af26b7faaf09fcd333050338ddfe085b8cc869ca98b206c08243a"
)

# Flags of a keyed hash whose input is exactly one 64-byte block
SINGLE_BLOCK_KEYED_FLAGS = model.KEYED_HASH | model.CHUNK_START | model.CHUNK_END | model.ROOT


def vector_input(length):
    return bytes(index % 251 for index in range(length))


class PublishedVectors(unittest.TestCase):
    def test_hash(self):
        for length, expected in HASH_VECTORS.items():
            with self.subTest(length=length):
                self.assertEqual(model.blake3_hash(vector_input(length)).hex(), expected)

    def test_keyed_hash(self):
        for length, expected in KEYED_HASH_VECTORS.items():
            with self.subTest(length=length):
                digest = model.blake3_keyed_hash(VECTOR_KEY, vector_input(length))
                self.assertEqual(digest.hex(), expected)

    def test_extended_output(self):
        self.assertEqual(model.blake3_hash(b"", 64).hex(), EMPTY_EXTENDED)


class LineMac(unittest.TestCase):
    def test_packing_against_keyed_hash(self):
        # A 64-byte keyed hash is one compression with counter 0, length 64 and flags 27
        generator = random.Random(7)
        for _ in range(20):
            key = generator.randbytes(32)
            line = generator.randbytes(64)
            digest = model.blake3_keyed_hash(key, line)
            expected = int.from_bytes(digest[:4], "little") & 0x0FFFFFFF
            self.assertEqual(model.line_mac(key, line, 0, 64, SINGLE_BLOCK_KEYED_FLAGS), expected)

    def test_fields_change_the_mac(self):
        generator = random.Random(11)
        key = generator.randbytes(32)
        line = generator.randbytes(64)
        reference = model.line_mac(key, line, 5, 1000, 0)
        self.assertNotEqual(model.line_mac(key, line, 5 + (1 << 32), 1000, 0), reference)
        self.assertNotEqual(model.line_mac(key, line, 5, 1001, 0), reference)
        self.assertNotEqual(model.line_mac(key, line, 5, 1000, 1), reference)
        self.assertEqual(model.line_mac(key, line, 5, 1000 + (1 << 30), 0), reference)

    def test_range(self):
        mac = model.line_mac(bytes(32), bytes(64), 0, 0, 0)
        self.assertLess(mac, 1 << 28)


class PackageCrossCheck(unittest.TestCase):
    def test_random_inputs(self):
        import blake3

        generator = random.Random(3)
        for _ in range(40):
            length = generator.randrange(0, 5000)
            data = generator.randbytes(length)
            key = generator.randbytes(32)
            with self.subTest(length=length):
                self.assertEqual(model.blake3_hash(data, 48), blake3.blake3(data).digest(48))
                self.assertEqual(
                    model.blake3_keyed_hash(key, data), blake3.blake3(data, key=key).digest()
                )


if __name__ == "__main__":
    unittest.main()
