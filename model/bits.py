class StreamEnd(Exception):
    pass


class BitReader:
    def __init__(self, bits, usage=None):
        self.bits = bits
        self.position = 0
        self.usage = usage

    def peek(self, count):
        if self.position + count > len(self.bits):
            raise StreamEnd("read of %d bits at %d passes the stream end" % (count, self.position))
        if count == 0:
            return 0
        return int(self.bits[self.position:self.position + count], 2)

    def read(self, count):
        value = self.peek(count)
        self.position += count
        return value

    def read_code(self, code):
        for length in range(1, code.longest + 1):
            if self.position + length > len(self.bits):
                raise StreamEnd("code runs past the stream end at %d" % self.position)
            text = self.bits[self.position:self.position + length]
            if text in code.values:
                self.position += length
                if self.usage is not None:
                    self.usage.add((code.name, text))
                return code.values[text]
        raise ValueError("no code of %s matches at bit %d" % (code.name, self.position))


class BitWriter:
    def __init__(self):
        self.parts = []
        self.length = 0

    def write(self, value, count):
        if count == 0:
            return
        if value < 0 or value >= (1 << count):
            raise ValueError("%d does not fit in %d bits" % (value, count))
        self.parts.append(format(value, "0%db" % count))
        self.length += count

    def write_bits(self, text):
        if text.strip("01"):
            raise ValueError("not a bit string: %r" % text)
        self.parts.append(text)
        self.length += len(text)

    def text(self):
        return "".join(self.parts)
