POLYNOMIAL = 0x11D


class Field:
    def __init__(self, polynomial=POLYNOMIAL):
        if polynomial >> 8 != 1:
            raise ValueError(f"polynomial {polynomial:#x} is not of degree 8")
        self.polynomial = polynomial

        # product tables, one row per left operand
        self.products = [bytes(self.shift_and_add(a, b) for b in range(256)) for a in range(256)]

        # a reducible polynomial leaves some elements without an inverse
        self.inverses = [None] * 256
        for value in range(1, 256):
            position = self.products[value].find(1)
            if position >= 0:
                self.inverses[value] = position

    def times_x(self, value):
        # internal-feedback shift register step
        value <<= 1
        if value & 0x100:
            value ^= self.polynomial
        return value

    def shift_and_add(self, a, b):
        product = 0
        for j in range(8):
            if b >> j & 1:
                product ^= a
            a = self.times_x(a)
        return product

    def multiply(self, a, b):
        return self.products[a][b]

    def inverse(self, value):
        result = self.inverses[value]
        if result is None:
            raise ZeroDivisionError(f"{value:#04x} has no inverse modulo {self.polynomial:#x}")
        return result

    def power(self, value, exponent):
        result = 1
        for _ in range(exponent):
            result = self.products[result][value]
        return result

    def expand(self, coefficient):
        columns = []
        column = coefficient
        for _ in range(8):
            columns.append(column)
            column = self.times_x(column)
        return columns

    def matrix_word(self, coefficient):
        word = 0
        for j, column in enumerate(self.expand(coefficient)):
            word |= column << (8 * j)
        return word

    def scale(self, coefficient, data):
        return data.translate(self.products[coefficient])


def apply_matrix(columns, value):
    product = 0
    for j, column in enumerate(columns):
        if value >> j & 1:
            product ^= column
    return product


FIELD = Field()
