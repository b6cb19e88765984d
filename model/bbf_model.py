CAVITIES = 16
HISTORY_DEPTH = 16
SLOT_WORDS = 32
LANE_WORDS = 256

MAX18 = (1 << 17) - 1
MIN18 = -(1 << 17)
MASK18 = (1 << 18) - 1
MASK48 = (1 << 48) - 1

RECIP_MANTISSA_MAX = MAX18
RECIP_EXPONENT_MAX = 15
RECIP_COUNT_MAX = 0xFFFF

ID_VALUE = 0x42424601

# fabric side
ADDR_ID = 0x0000
ADDR_SCRATCH = 0x0004
ADDR_LINK = 0x0008

# compute side
ADDR_ENABLE = 0x0100
ADDR_COMMIT = 0x0104
ADDR_STATUS = 0x0108
ADDR_RECIP_COUNT = 0x010C
ADDR_HISTORY = 0x0110
ADDR_BUNCH = 0x0114

STAGED_BASE = 0x0200
STAGED_NAMES = (
    "REF_ARRIVAL",
    "REF_COMPRESS",
    "M11",
    "M12",
    "M21",
    "M22",
    "KP_AMPLITUDE",
    "KI_AMPLITUDE",
    "KP_PHASE",
    "KI_PHASE",
    "LIMIT_AMPLITUDE",
    "LIMIT_PHASE",
    "ILIMIT_AMPLITUDE",
    "ILIMIT_PHASE",
)
UNSIGNED_NAMES = ("LIMIT_AMPLITUDE", "LIMIT_PHASE", "ILIMIT_AMPLITUDE", "ILIMIT_PHASE")
STAGED_ADDRESS = {name: STAGED_BASE + 4 * index for index, name in enumerate(STAGED_NAMES)}

REF_BASE = 0x0300
LANE_BASE = 0x1000
LANE_STRIDE = 0x400
HISTORY_DETUNING_BASE = 0x4000
HISTORY_BEAMLOAD_BASE = 0x4400

# lane memory offsets within a slot
COEFFICIENT_NAMES = ("f11", "f12", "f21", "f22", "h1", "h2", "p_i", "p_q", "q11", "q22", "r")
COEFFICIENT_OFFSET = {name: index for index, name in enumerate(COEFFICIENT_NAMES)}
STATE_NAMES = ("d", "b", "p11", "p12", "p22")
BANK_OFFSET = (16, 24)

STATUS_RESET_SEEN = 1 << 0
STATUS_OVERRUN = 1 << 1
STATUS_BUSY = 1 << 2
STATUS_BANK = 1 << 3

OKAY = "OKAY"
ERROR = "ERROR"


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate18(value):
    return min(max(value, MIN18), MAX18)


def window(accumulator, shift):
    accumulator = signed(accumulator, 48)
    if shift > 0:
        accumulator = (accumulator + (1 << (shift - 1))) >> shift
    return saturate18(accumulator)


def accumulate(products, addend=0):
    """Exact 48-bit sum of an addend and signed products (a, b) or (a, b, -1)."""
    total = addend
    for term in products:
        product = term[0] * term[1]
        if len(term) > 2 and term[2] < 0:
            total -= product
        else:
            total += product
        total = signed(total, 48)
    return total


def mac(products, shift, addend=0):
    """One program result: an 18-bit addend at the result's binary point, then the window."""
    return window(accumulate(products, addend << shift), shift)


def seed_entry(index):
    divisor = (1 << 16) + 512 * index + 256
    return ((1 << 34) + divisor) // (2 * divisor)


SEED_TABLE = tuple(seed_entry(index) for index in range(128))


def reciprocal_detail(variance):
    """Reciprocal of an 18-bit variance with every intermediate of the Newton step."""
    if variance < 2:
        return {"m": RECIP_MANTISSA_MAX, "n": RECIP_EXPONENT_MAX, "bad": True}

    shift = 16 - (variance.bit_length() - 1)
    normalized = variance << shift
    index = (normalized >> 9) & 0x7F
    seed = SEED_TABLE[index]

    product = normalized * seed
    error = ((1 << 34) - product) >> 16
    refined = seed * error
    mantissa = min((refined + (1 << 16)) >> 17, RECIP_MANTISSA_MAX)
    return {
        "m": mantissa,
        "n": shift,
        "bad": False,
        "u": normalized,
        "index": index,
        "seed": seed,
        "t": product,
        "e": error,
        "y": refined,
    }


def reciprocal(variance):
    detail = reciprocal_detail(variance)
    return detail["m"], detail["n"], detail["bad"]


def observer_step(coefficients, state, error_i, error_q):
    """The 22-step program for one cavity. Returns the new state and the intermediates."""
    c = coefficients
    d, b, p11, p12, p22 = state

    # prediction
    xd = mac([(c["f11"], d), (c["f12"], b)], 16)
    xb = mac([(c["f21"], d), (c["f22"], b)], 16)
    a11 = mac([(c["f11"], p11), (c["f12"], p12)], 16)
    a12 = mac([(c["f11"], p12), (c["f12"], p22)], 16)
    a21 = mac([(c["f21"], p11), (c["f22"], p12)], 16)
    a22 = mac([(c["f21"], p12), (c["f22"], p22)], 16)
    m11 = mac([(a11, c["f11"]), (a12, c["f12"])], 16, c["q11"])
    m12 = mac([(a11, c["f21"]), (a12, c["f22"])], 16)
    m22 = mac([(a21, c["f21"]), (a22, c["f22"])], 16, c["q22"])

    # innovation
    z = mac([(c["p_i"], error_i), (c["p_q"], error_q)], 16)
    y = mac([(c["h1"], xd, -1), (c["h2"], xb, -1)], 16, z)
    g1 = mac([(m11, c["h1"]), (m12, c["h2"])], 16)
    g2 = mac([(m12, c["h1"]), (m22, c["h2"])], 16)
    sv = mac([(c["h1"], g1), (c["h2"], g2)], 16, c["r"])

    # gain
    m, n, bad = reciprocal(sv)
    k1 = mac([(g1, m)], 17 - n)
    k2 = mac([(g2, m)], 17 - n)

    # update
    d_new = mac([(k1, y)], 16, xd)
    b_new = mac([(k2, y)], 16, xb)
    p11_new = mac([(k1, g1, -1)], 16, m11)
    p12_new = mac([(k1, g2, -1)], 16, m12)
    p22_new = mac([(k2, g2, -1)], 16, m22)

    detail = {
        "xd": xd, "xb": xb,
        "a11": a11, "a12": a12, "a21": a21, "a22": a22,
        "m11": m11, "m12": m12, "m22": m22,
        "z": z, "y": y, "g1": g1, "g2": g2, "sv": sv,
        "m": m, "n": n, "bad": bad, "k1": k1, "k2": k2,
    }
    return (d_new, b_new, p11_new, p12_new, p22_new), detail


def outer_axis(error_a, error_c, row_a, row_c, integrator, ki, kp, ilimit, limit):
    """One axis of the outer loop. Returns the new integrator and the output."""
    u = mac([(row_a, error_a), (row_c, error_c)], 16)

    bound = ilimit << 16
    integrator = accumulate([(ki, u)], integrator)
    integrator = min(max(integrator, -bound), bound)

    output = window(accumulate([(kp, u)], integrator), 16)
    output = min(max(output, -limit), limit)
    return integrator, output, u


class BunchResult:
    def __init__(self):
        self.sp_valid = False
        self.sp_amplitude = 0
        self.sp_phase = 0
        self.observer = False
        self.abandoned = False
        self.bunch_number = None
        # per cavity: (detuning, beamload) or None when the word was never taken
        self.estimates = [None] * CAVITIES
        self.details = [None] * CAVITIES


class BbfModel:
    def __init__(self, lanes=4):
        if lanes not in (3, 4, 6):
            raise ValueError("LANES must be 3, 4 or 6")
        self.lanes = lanes
        self.slots = -(-CAVITIES // lanes)
        self.lane_memory = [[0] * LANE_WORDS for _ in range(lanes)]
        self.history_detuning = [0] * (HISTORY_DEPTH * CAVITIES)
        self.history_beamload = [0] * (HISTORY_DEPTH * CAVITIES)
        self.scratch = 0
        self.compute_reset()

    # resets

    def compute_reset(self):
        """Compute reset: registers return to reset values, SRAM contents stay."""
        self.enable_requested = 0
        self.enable_active = 0
        self.commit_pending = False
        self.staging = {name: 0 for name in STAGED_NAMES}
        self.active = {name: 0 for name in STAGED_NAMES}
        self.staging_ref = [[0, 0] for _ in range(CAVITIES)]
        self.active_ref = [[0, 0] for _ in range(CAVITIES)]
        self.integrator_amplitude = 0
        self.integrator_phase = 0
        self.sp_amplitude = 0
        self.sp_phase = 0
        self.bank = 0
        self.bunch_number = 0
        self.freeze_requested = False
        self.freeze_active = False
        self.newest_valid = False
        self.newest_bunch = 0
        self.recip_count = 0
        self.reset_seen = True
        self.overrun = False
        self.pass_busy = False

    def fabric_reset(self):
        self.scratch = 0

    # cavity placement

    def placement(self, cavity):
        return cavity % self.lanes, SLOT_WORDS * (cavity // self.lanes)

    def coefficients(self, cavity):
        lane, base = self.placement(cavity)
        memory = self.lane_memory[lane]
        return {name: memory[base + offset] for name, offset in COEFFICIENT_OFFSET.items()}

    def state(self, cavity, bank=None):
        if bank is None:
            bank = self.bank
        lane, base = self.placement(cavity)
        start = base + BANK_OFFSET[bank]
        return tuple(self.lane_memory[lane][start:start + len(STATE_NAMES)])

    def write_state(self, cavity, bank, values):
        lane, base = self.placement(cavity)
        start = base + BANK_OFFSET[bank]
        for offset, value in enumerate(values):
            self.lane_memory[lane][start + offset] = value

    def lane_address(self, lane, word):
        return LANE_BASE + LANE_STRIDE * lane + 4 * word

    def coefficient_address(self, cavity, name):
        lane, base = self.placement(cavity)
        return self.lane_address(lane, base + COEFFICIENT_OFFSET[name])

    def state_address(self, cavity, bank, name):
        lane, base = self.placement(cavity)
        return self.lane_address(lane, base + BANK_OFFSET[bank] + STATE_NAMES.index(name))

    # register file

    def status_word(self):
        word = 0
        if self.reset_seen:
            word |= STATUS_RESET_SEEN
        if self.overrun:
            word |= STATUS_OVERRUN
        if self.pass_busy:
            word |= STATUS_BUSY
        if self.bank:
            word |= STATUS_BANK
        return word

    def history_word(self):
        word = int(self.freeze_requested) | (int(self.freeze_active) << 1)
        if self.newest_valid:
            word |= 1 << 15
        word |= (self.newest_bunch & 0x3FFF) << 16
        return word

    def _decode(self, address):
        """Return (kind, index) for a mapped word address, or None."""
        if address in (ADDR_ID, ADDR_SCRATCH, ADDR_LINK):
            return ("fabric", address)
        if address in (ADDR_ENABLE, ADDR_COMMIT, ADDR_STATUS, ADDR_RECIP_COUNT, ADDR_HISTORY, ADDR_BUNCH):
            return ("control", address)
        if STAGED_BASE <= address < STAGED_BASE + 4 * len(STAGED_NAMES):
            return ("staged", STAGED_NAMES[(address - STAGED_BASE) // 4])
        if REF_BASE <= address < REF_BASE + 8 * CAVITIES:
            offset = address - REF_BASE
            return ("reference", (offset // 8, (offset % 8) // 4))
        if LANE_BASE <= address < LANE_BASE + LANE_STRIDE * self.lanes:
            offset = address - LANE_BASE
            return ("lane", (offset // LANE_STRIDE, (offset % LANE_STRIDE) // 4))
        if HISTORY_DETUNING_BASE <= address < HISTORY_DETUNING_BASE + 4 * LANE_WORDS:
            return ("history_detuning", (address - HISTORY_DETUNING_BASE) // 4)
        if HISTORY_BEAMLOAD_BASE <= address < HISTORY_BEAMLOAD_BASE + 4 * LANE_WORDS:
            return ("history_beamload", (address - HISTORY_BEAMLOAD_BASE) // 4)
        return None

    def _lane_locked(self):
        return bool(self.enable_active & 2) or self.pass_busy

    def write(self, address, data):
        """One AHB word write. Returns OKAY or ERROR."""
        if address & 3:
            return ERROR
        target = self._decode(address)
        if target is None:
            return ERROR
        kind, index = target
        data &= 0xFFFFFFFF

        if kind == "fabric":
            if index == ADDR_SCRATCH:
                self.scratch = data
            return OKAY

        if kind == "control":
            if index == ADDR_ENABLE:
                self.enable_requested = data & 3
            elif index == ADDR_COMMIT:
                self.commit_pending = True
            elif index == ADDR_STATUS:
                if data & STATUS_RESET_SEEN:
                    self.reset_seen = False
                if data & STATUS_OVERRUN:
                    self.overrun = False
            elif index == ADDR_RECIP_COUNT:
                self.recip_count = 0
            elif index == ADDR_HISTORY:
                self.freeze_requested = bool(data & 1)
            return OKAY

        if kind == "staged":
            if self.commit_pending:
                return ERROR
            if index in UNSIGNED_NAMES:
                self.staging[index] = data & 0x1FFFF
            else:
                self.staging[index] = signed(data, 18)
            return OKAY

        if kind == "reference":
            if self.commit_pending:
                return ERROR
            cavity, axis = index
            self.staging_ref[cavity][axis] = signed(data, 18)
            return OKAY

        if kind == "lane":
            if self._lane_locked():
                return ERROR
            lane, word = index
            self.lane_memory[lane][word] = signed(data, 18)
            return OKAY

        # history memories are read-only, a write is ignored
        return OKAY

    def read(self, address):
        """One AHB word read. Returns (response, data); data is None where not predicted."""
        if address & 3:
            return ERROR, 0
        target = self._decode(address)
        if target is None:
            return ERROR, 0
        kind, index = target

        if kind == "fabric":
            if index == ADDR_ID:
                return OKAY, ID_VALUE
            if index == ADDR_SCRATCH:
                return OKAY, self.scratch
            return OKAY, 1

        if kind == "control":
            if index == ADDR_ENABLE:
                return OKAY, self.enable_requested | (self.enable_active << 8)
            if index == ADDR_COMMIT:
                return OKAY, int(self.commit_pending)
            if index == ADDR_STATUS:
                return OKAY, self.status_word()
            if index == ADDR_RECIP_COUNT:
                return OKAY, self.recip_count
            if index == ADDR_HISTORY:
                return OKAY, self.history_word()
            return OKAY, self.bunch_number & 0x3FFF

        if kind == "staged":
            return OKAY, self.staging[index] & 0xFFFFFFFF

        if kind == "reference":
            cavity, axis = index
            return OKAY, self.staging_ref[cavity][axis] & 0xFFFFFFFF

        if kind == "lane":
            if self._lane_locked():
                return ERROR, 0
            lane, word = index
            value = self.lane_memory[lane][word]
            return OKAY, None if value is None else value & 0xFFFFFFFF

        memory = self.history_detuning if kind == "history_detuning" else self.history_beamload
        return OKAY, memory[index]

    # bunch trigger

    def trigger(self, arrival, compress, words):
        """One bunch: monitor words at the trigger and the field-error words offered."""
        result = BunchResult()

        # a pass still waiting for field words is abandoned here
        if self.pass_busy:
            self.pass_busy = False
            self.overrun = True

        # requests applied at the trigger
        self.enable_active = self.enable_requested
        if self.commit_pending:
            self.active = dict(self.staging)
            self.active_ref = [list(pair) for pair in self.staging_ref]
            self.commit_pending = False
        self.freeze_active = self.freeze_requested

        self._outer_loop(signed(arrival, 18), signed(compress, 18), result)

        if self.enable_active & 2:
            self._observer_pass(words[:CAVITIES], result)
        return result

    def _outer_loop(self, arrival, compress, result):
        if not self.enable_active & 1:
            self.integrator_amplitude = 0
            self.integrator_phase = 0
            result.sp_amplitude = self.sp_amplitude
            result.sp_phase = self.sp_phase
            return

        active = self.active
        error_a = saturate18(arrival - active["REF_ARRIVAL"])
        error_c = saturate18(compress - active["REF_COMPRESS"])

        self.integrator_amplitude, self.sp_amplitude, _ = outer_axis(
            error_a, error_c, active["M11"], active["M12"], self.integrator_amplitude,
            active["KI_AMPLITUDE"], active["KP_AMPLITUDE"],
            active["ILIMIT_AMPLITUDE"], active["LIMIT_AMPLITUDE"])
        self.integrator_phase, self.sp_phase, _ = outer_axis(
            error_a, error_c, active["M21"], active["M22"], self.integrator_phase,
            active["KI_PHASE"], active["KP_PHASE"],
            active["ILIMIT_PHASE"], active["LIMIT_PHASE"])

        result.sp_valid = True
        result.sp_amplitude = self.sp_amplitude
        result.sp_phase = self.sp_phase

    def _observer_pass(self, words, result):
        result.observer = True
        result.bunch_number = self.bunch_number
        self.bunch_number = (self.bunch_number + 1) & 0x3FFF

        taken = len(words)
        complete = taken == CAVITIES
        result.abandoned = not complete

        # The pass stalls in the slot of the first missing word. Reciprocals of
        # earlier slots have been requested by then, the last earlier slot's
        # writes and estimates may or may not have happened.
        stalled_slot = taken // self.lanes if not complete else self.slots
        write_bank = 1 - self.bank
        history_row = HISTORY_DEPTH * (result.bunch_number % HISTORY_DEPTH)
        history_on = not self.freeze_active

        for cavity in range(taken):
            word = words[cavity]
            field_i = signed(word >> 18, 18)
            field_q = signed(word, 18)
            error_i = saturate18(field_i - self.active_ref[cavity][0])
            error_q = saturate18(field_q - self.active_ref[cavity][1])

            new_state, detail = observer_step(self.coefficients(cavity), self.state(cavity), error_i, error_q)
            result.estimates[cavity] = (new_state[0], new_state[1])
            result.details[cavity] = detail

            slot = cavity // self.lanes
            if slot >= stalled_slot:
                continue
            if detail["bad"]:
                self.recip_count = min(self.recip_count + 1, RECIP_COUNT_MAX)

            certain = complete or slot < stalled_slot - 1
            self.write_state(cavity, write_bank, new_state if certain else (None,) * len(STATE_NAMES))
            if history_on:
                tag = (result.bunch_number & 0x3FFF) << 18
                if certain:
                    self.history_detuning[history_row + cavity] = tag | (new_state[0] & MASK18)
                    self.history_beamload[history_row + cavity] = tag | (new_state[1] & MASK18)
                else:
                    self.history_detuning[history_row + cavity] = None
                    self.history_beamload[history_row + cavity] = None

        if complete:
            self.bank = write_bank
            if history_on:
                self.newest_valid = True
                self.newest_bunch = result.bunch_number
        else:
            self.pass_busy = True
