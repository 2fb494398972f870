"""MQ arithmetic coder of JPEG 2000 (ISO/IEC 15444-1, Annex C).

Contexts are held by the caller as a list of [index, mps] pairs, one per
context label. The encoder ends every codeword with the standard FLUSH and
drops a final 0xFF byte. The decoder reads 0xFF for every byte past the end
of the codeword, which matches a segment padded with 0xFF to whole words and
followed by the 0xFFFFFFFF words of the segment reader.
"""

# (Qe, next index after MPS, next index after LPS, switch)
QE_TABLE = (
    (0x5601, 1, 1, 1), (0x3401, 2, 6, 0), (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0), (0x0521, 5, 29, 0), (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1), (0x5401, 8, 14, 0), (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0), (0x5101, 17, 15, 0), (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0), (0x3401, 20, 18, 0), (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0), (0x1201, 29, 26, 0), (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0), (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0), (0x0049, 41, 38, 0), (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0), (0x0009, 44, 41, 0), (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)

assert len(QE_TABLE) == 47


class Encoder:
    def __init__(self, contexts):
        self.contexts = contexts
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        # buffer[0] stands for the byte before the codeword (BPST - 1)
        self.buffer = bytearray(1)
        self.symbols = 0

    def _byte_out(self):
        buffer = self.buffer
        if buffer[-1] == 0xFF:
            buffer.append((self.c >> 20) & 0xFF)
            self.c &= 0xFFFFF
            self.ct = 7
        elif self.c < 0x8000000:
            buffer.append((self.c >> 19) & 0xFF)
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            buffer[-1] += 1
            if buffer[-1] == 0xFF:
                self.c &= 0x7FFFFFF
                buffer.append((self.c >> 20) & 0xFF)
                self.c &= 0xFFFFF
                self.ct = 7
            else:
                buffer.append((self.c >> 19) & 0xFF)
                self.c &= 0x7FFFF
                self.ct = 8

    def _renorm(self):
        while True:
            self.a = (self.a << 1) & 0xFFFF
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self._byte_out()
            if self.a & 0x8000:
                break

    def encode(self, label, bit):
        self.symbols += 1
        state = self.contexts[label]
        qe, nmps, nlps, switch = QE_TABLE[state[0]]
        self.a -= qe
        if bit == state[1]:
            if self.a & 0x8000:
                self.c += qe
                return bit
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            state[0] = nmps
            self._renorm()
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                state[1] ^= 1
            state[0] = nlps
            self._renorm()
        return bit

    decide = encode

    def flush(self):
        temp = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= temp:
            self.c -= 0x8000
        self.c <<= self.ct
        self._byte_out()
        self.c <<= self.ct
        self._byte_out()
        data = bytes(self.buffer[1:])
        if data and data[-1] == 0xFF:
            data = data[:-1]
        return data


class Decoder:
    def __init__(self, data, contexts):
        self.data = bytes(data)
        self.contexts = contexts
        self.position = 0
        self.symbols = 0
        self.c = self._byte(0) << 16
        self.ct = 0
        self._byte_in()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    def _byte(self, position):
        if position < len(self.data):
            return self.data[position]
        return 0xFF

    def _byte_in(self):
        if self._byte(self.position) == 0xFF:
            following = self._byte(self.position + 1)
            if following > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += following << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self._byte(self.position) << 8
            self.ct = 8
        self.c &= 0xFFFFFFFF

    def _renorm(self):
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a = (self.a << 1) & 0xFFFF
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break

    def decode(self, label, bit=None):
        self.symbols += 1
        state = self.contexts[label]
        qe, nmps, nlps, switch = QE_TABLE[state[0]]
        self.a -= qe
        if (self.c >> 16) < qe:
            if self.a < qe:
                decision = state[1]
                state[0] = nmps
            else:
                decision = state[1] ^ 1
                if switch:
                    state[1] ^= 1
                state[0] = nlps
            self.a = qe
        else:
            self.c -= qe << 16
            if self.a & 0x8000:
                return state[1]
            if self.a < qe:
                decision = state[1] ^ 1
                if switch:
                    state[1] ^= 1
                state[0] = nlps
            else:
                decision = state[1]
                state[0] = nmps
        self._renorm()
        return decision

    decide = decode

    def bytes_used(self):
        """Bytes of the codeword taken into the C register so far."""
        return self.position + 1
