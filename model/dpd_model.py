"""Bit-exact reference model of the beam predistortion tile."""

CHAINS = 16
ORDERS = 4
TAPS = 4
TERMS = ORDERS * TAPS
SAMPLES = 1024
BASIS_CYCLES = 1300
BEAMS = 64
GRAM_WORDS = 256
MASK48 = (1 << 48) - 1
MASK32 = (1 << 32) - 1

# Register map
ID = 0x0000
BUS_STATUS = 0x0004
CTRL = 0x0100
STATUS = 0x0104
CAPTURE = 0x0108
LOOP_DELAY = 0x010C
BEAM = 0x0110
TRAIN = 0x0114
GRAM_BANK = 0x0118
SWAP = 0x011C
TRAIN_CYCLES = 0x0120
PARAMS = 0x0124
GAIN_BASE = 0x1000
WEIGHT_BASE = 0x2000
GRAM_BASE = 0x4000
TILE_ID = 0x44505401


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def table_index(i, q):
    energy = i * i + q * q
    if energy >> 30:
        return 63
    return (energy >> 24) & 63


def gain_address(table, entry):
    return GAIN_BASE + 0x100 * table + 4 * entry


def weight_address(beam, chain):
    return WEIGHT_BASE + 0x40 * beam + 4 * chain


def gram_word(i, j):
    return 16 * i - i * (i - 1) // 2 + (j - i)


def gram_address(word, part):
    return GRAM_BASE + 0x10 * word + 4 * part


def pack16(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


class Actuator:
    """Four complex gain tables, staggered bank swap and the output stage."""

    def __init__(self):
        self.gains = [[[None] * 64 for bank in range(2)] for table in range(4)]
        self.mute = False
        self.bypass = True
        self.reset()

    def reset(self):
        self.active = [0] * 4
        self.pending = False
        self.boundary_waiting = False
        self.switch_at = [None] * 4
        self.count = 0
        self.history = [[(0, 0)] * table for table in range(4)]
        self.mute = False
        self.bypass = True

    # Staging bank access
    def write_gain(self, table, entry, word):
        bank = 1 - self.active[table]
        self.gains[table][bank][entry] = (signed(word, 14), signed(word >> 16, 14))

    def read_gain(self, table, entry):
        gain = self.gains[table][1 - self.active[table]][entry]
        if gain is None:
            return None
        return ((gain[1] & 0x3FFF) << 16) | (gain[0] & 0x3FFF)

    def arm(self):
        if not self.boundary_waiting:
            self.pending = True

    def frame(self):
        if self.pending and not self.boundary_waiting:
            self.boundary_waiting = True

    def swap_register(self):
        value = 1 if (self.pending or self.boundary_waiting) else 0
        for table in range(4):
            value |= self.active[table] << (4 + table)
        return value

    def sample(self, i, q):
        """Take one valid sample and return (predistorted, output) as pairs."""
        n = self.count
        if self.boundary_waiting:
            self.boundary_waiting = False
            self.pending = False
            for table in range(4):
                self.switch_at[table] = n + 3 - table
        total_i = 0
        total_q = 0
        known = True
        index = table_index(i, q)
        for table in range(4):
            if self.switch_at[table] == n:
                self.active[table] ^= 1
                self.switch_at[table] = None
            gain = self.gains[table][self.active[table]][index]
            if gain is None:
                product = None
            else:
                product = (i * gain[0] - q * gain[1], i * gain[1] + q * gain[0])
            delayed = self.history[table]
            delayed.append(product)
            part = delayed.pop(0)
            if part is None:
                known = False
            else:
                total_i += part[0]
                total_q += part[1]
        self.count += 1
        if known:
            distorted = (sat16((total_i + 2048) >> 12), sat16((total_q + 2048) >> 12))
        else:
            distorted = None
        if self.mute:
            output = (0, 0)
        elif self.bypass:
            output = (i, q)
        else:
            output = distorted
        return distorted, output


def basis_orders(reference):
    orders = [list(reference)]
    power = [(i * i + q * q) >> 15 for i, q in reference]
    for order in range(1, ORDERS):
        previous = orders[-1]
        orders.append([(sat16((i * p) >> 15), sat16((q * p) >> 15))
                       for (i, q), p in zip(previous, power)])
    return orders


def combine(captures, weights):
    beam = []
    for k in range(SAMPLES):
        sum_i = 0
        sum_q = 0
        for chain in range(CHAINS):
            weight_i, weight_q = weights[chain]
            if weight_i == 0 and weight_q == 0:
                continue
            sample_i, sample_q = captures[chain][k]
            sum_i += weight_i * sample_i - weight_q * sample_q
            sum_q += weight_i * sample_q + weight_q * sample_i
        beam.append((sat16(sum_i >> 15), sat16(sum_q >> 15)))
    return beam


def terms(orders):
    phi = []
    for order in range(ORDERS):
        for tap in range(TAPS):
            phi.append([(0, 0)] * tap + orders[order][:SAMPLES - tap])
    return phi


def conj_dot(left, right):
    real = 0
    imag = 0
    for (a_i, a_q), (b_i, b_q) in zip(left, right):
        real += a_i * b_i + a_q * b_q
        imag += a_i * b_q - a_q * b_i
    return real, imag


def training_results(orders, beam):
    """Return the 152 (real, imaginary) sums by Gram word."""
    phi = terms(orders)
    results = [None] * (TERMS * (TERMS + 1) // 2 + TERMS)
    for i in range(TERMS):
        for j in range(i, TERMS):
            results[gram_word(i, j)] = conj_dot(phi[i], phi[j])
    for i in range(TERMS):
        results[136 + i] = conj_dot(phi[i], beam)
    return results


def gram_slice(word, part):
    """Read data of one Gram word slice."""
    real, imag = word
    value = real if part < 2 else imag
    if part % 2 == 0:
        return value & MASK32
    high = (value >> 32) & 0xFFFF
    if high & 0x8000:
        high |= 0xFFFF0000
    return high


class Tile:
    """Register, capture and training state seen at the ports."""

    def __init__(self):
        self.actuator = Actuator()
        self.captures = [None] * CHAINS
        self.reference = None
        self.orders = None
        self.weights = [[None] * CHAINS for beam in range(BEAMS)]
        self.gram = [[None] * GRAM_WORDS for bank in range(2)]
        self.obs_active = False
        self.ref_active = False
        self.reset_core()

    def reset_core(self):
        # A capture cut short by the reset leaves its memory partly written
        if self.obs_active:
            self.captures[self.obs_chain] = None
        if self.ref_active:
            self.reference = None
            self.orders = None
        self.actuator.reset()
        self.rate = 0
        self.ref_src = 0
        self.loop_delay = 0
        self.beam = 0
        self.gram_bank = 0
        self.armed_chains = 0
        self.armed_ref = False
        self.ref_active = False
        self.ref_waiting = False
        self.ref_samples = []
        self.basis_busy = False
        self.basis_cycles = 0
        self.obs_active = False
        self.obs_chain = 0
        self.obs_count = 0
        self.obs_samples = []
        self.refused = False

    # Register access
    def ctrl(self):
        actuator = self.actuator
        return self.rate | (actuator.mute << 1) | (actuator.bypass << 2) | (self.ref_src << 3)

    def write(self, address, data):
        actuator = self.actuator
        if address == CTRL:
            rate = data & 1
            if rate != self.rate:
                if actuator.mute:
                    self.rate = rate
                else:
                    self.refused = True
            actuator.mute = bool(data & 2)
            actuator.bypass = bool(data & 4)
            self.ref_src = (data >> 3) & 1
        elif address == STATUS:
            if data >> 31:
                self.refused = False
        elif address == CAPTURE:
            self.armed_chains = data & 0xFFFF
            self.armed_ref = bool(data & 0x10000)
        elif address == LOOP_DELAY:
            self.loop_delay = data & 0xFFF
        elif address == BEAM:
            self.beam = data & 0x3F
        elif address == TRAIN:
            if data & 3 == 1:
                self.train()
            elif data & 3 == 2:
                self.gram[self.gram_bank] = [(0, 0)] * GRAM_WORDS
            elif data & 3 == 3:
                self.refused = True
        elif address == GRAM_BANK:
            self.gram_bank = data & 1
        elif address == SWAP:
            if data & 1:
                actuator.arm()
        elif GAIN_BASE <= address < GAIN_BASE + 0x400:
            actuator.write_gain((address >> 8) & 3, (address >> 2) & 63, data)
        elif WEIGHT_BASE <= address < WEIGHT_BASE + 0x1000:
            beam = (address - WEIGHT_BASE) >> 6
            chain = (address >> 2) & 15
            self.weights[beam][chain] = (signed(data, 16), signed(data >> 16, 16))

    def read(self, address):
        """Expected read data, or None where the model does not know it."""
        actuator = self.actuator
        if address == ID:
            return TILE_ID
        if address == CTRL:
            return self.ctrl()
        if address == STATUS:
            return (self.rate | ((self.ref_active or self.ref_waiting) << 1) | (self.obs_active << 2)
                    | ((actuator.pending or actuator.boundary_waiting) << 6)
                    | (self.obs_chain << 8) | (self.refused << 31))
        if address == CAPTURE:
            return self.armed_chains | (self.armed_ref << 16)
        if address == LOOP_DELAY:
            return self.loop_delay
        if address == BEAM:
            return self.beam
        if address == GRAM_BANK:
            return self.gram_bank
        if address == SWAP:
            return actuator.swap_register()
        if GAIN_BASE <= address < GAIN_BASE + 0x400:
            return actuator.read_gain((address >> 8) & 3, (address >> 2) & 63)
        if WEIGHT_BASE <= address < WEIGHT_BASE + 0x1000:
            weight = self.weights[(address - WEIGHT_BASE) >> 6][(address >> 2) & 15]
            return None if weight is None else pack16(*weight)
        if GRAM_BASE <= address < GRAM_BASE + 0x1000:
            word = self.gram[1 - self.gram_bank][(address >> 4) & 0xFF]
            return None if word is None else gram_slice(word, (address >> 2) & 3)
        return 0

    # Training
    def train(self):
        bank = self.gram[self.gram_bank]
        weights = self.weights[self.beam]
        ready = self.orders is not None
        for chain in range(CHAINS):
            weight = weights[chain]
            if weight is None or (weight != (0, 0) and self.captures[chain] is None):
                ready = False
        if not ready:
            self.gram[self.gram_bank] = [None] * GRAM_WORDS
            return
        beam = combine(self.captures, weights)
        for word, (real, imag) in enumerate(training_results(self.orders, beam)):
            if bank[word] is None:
                continue
            old_real, old_imag = bank[word]
            bank[word] = ((old_real + real) & MASK48, (old_imag + imag) & MASK48)

    # Basis generation
    # The model does not time basis generation. It is known idle after a
    # core reset, after the processor has seen STATUS.basis_busy low, or
    # once BASIS_CYCLES cycles have passed since the reference completed,
    # and known busy only where the caller says so (set basis_busy).
    def basis_seen_idle(self):
        self.basis_busy = False

    # One core cycle at the ports
    def cycle(self, tx_valid, tx, obs_valid, obs, frame, chain):
        """Advance one cycle and return (predistorted, output) of a valid sample."""
        actuator = self.actuator
        if self.basis_busy is not False:
            self.basis_cycles += 1
            if self.basis_cycles >= BASIS_CYCLES:
                self.basis_busy = False
        if frame:
            actuator.frame()
            if self.armed_ref and not self.ref_active and not self.ref_waiting:
                if self.basis_busy is None:
                    raise ValueError("frame with the reference armed while basis generation may be busy")
                if not self.basis_busy:
                    self.armed_ref = False
                    self.ref_waiting = True
                    self.ref_samples = []
            if not self.obs_active and (self.armed_chains >> chain) & 1:
                self.armed_chains &= ~(1 << chain)
                self.obs_active = True
                self.obs_chain = chain
                self.obs_count = 0
                self.obs_samples = []

        if self.obs_active and obs_valid:
            if self.obs_count >= self.loop_delay:
                self.obs_samples.append((signed(obs[0], 14), signed(obs[1], 14)))
            self.obs_count += 1
            if len(self.obs_samples) == SAMPLES:
                self.captures[self.obs_chain] = self.obs_samples
                self.obs_active = False

        if not tx_valid:
            return None
        distorted, output = actuator.sample(*tx)
        if self.ref_waiting:
            self.ref_waiting = False
            self.ref_active = True
        if self.ref_active:
            value = tx if self.ref_src else output
            self.ref_samples.append(value)
            if value is None:
                self.ref_samples = None
                self.ref_active = False
                self.reference = None
                self.orders = None
            elif len(self.ref_samples) == SAMPLES:
                self.ref_active = False
                self.reference = self.ref_samples
                self.orders = basis_orders(self.reference)
                self.basis_busy = None
                self.basis_cycles = 0
        return distorted, output
