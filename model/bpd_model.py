import collections

BUCKETS = 512
LATENCY = 18
LAST_STAGE = 19
DUMP_INTERVAL = 1 << 16
SEQUENCE_LENGTH = 12
ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
BLOCK_ID = 0x42504401
LFSR_RESET = 0xACE1

# register map
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
ERRORS = 0x000C
COMMAND = 0x0010
DUMP = 0x0014
CAL_SHIFT = 0x0018
CAL_DUMPS = 0x001C
OFFSET = 0x0040
GAIN = 0x0044
SKEW = 0x0048
WI = 0x0090
WQ = 0x00A0
SUM = 0x00C0
ABS = 0x00C4
DIF = 0x00C8
BASE = 0x1000
AVG = 0x2000
HIST = 0x4000

# register fields
RUN = 0x1
CAL_EN = 0x2
CTRL_MASK = 0x0773
CAL_SHIFT_RESET = 0x00101010
CAL_SHIFT_MASK = 0x001F1F1F
COMMIT = 0x1
SWAP = 0x2
REARM = 0x4
MARKER_EARLY = 0x1
MARKER_MISSING = 0x2
TAG_RANGE = 0x4
TAG_SEQUENCE = 0x8
ERRORS_MASK = 0xF

MASK32 = 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def byte_mask(strobe):
    return sum(0xFF << (8 * k) for k in range(4) if strobe >> k & 1)


def cordic(i_sum, q_sum):
    if i_sum < 0:
        x, y, z = -4 * i_sum, -4 * q_sum, 32768
    else:
        x, y, z = 4 * i_sum, 4 * q_sum, 0
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return z & 0xFFFF, x >> 7


def charge(amplitude, scale):
    return min(0xFFFF, (amplitude * scale + (1 << 14)) >> 15)


def average(word, phase_error, charge_value, shift, dither):
    phase = word & 0xFFFF
    amount = word >> 16
    phase_step = signed(phase_error - phase, 16)
    phase = (phase + ((phase_step + dither) >> shift)) & 0xFFFF
    amount += (charge_value - amount + dither) >> shift
    return amount << 16 | phase


def lfsr_next(value):
    feedback = (value >> 15 ^ value >> 13 ^ value >> 12 ^ value >> 10) & 1
    return (value << 1 & 0xFFFF) | feedback


TableWrite = collections.namedtuple("TableWrite", "table cycle index bucket old new give")


class PendingRead:

    def __init__(self, bucket):
        self.bucket = bucket
        self.value = None
        self.swap_cycle = None


class BpdModel:

    def __init__(self, coef_width=12):
        if not 12 <= coef_width <= 16:
            raise ValueError("COEF_WIDTH must be 12 to 16")
        self.coef_width = coef_width
        self.cycle = -1
        self.base = [None] * BUCKETS
        self.avg = [[None] * BUCKETS for _ in range(2)]
        self.hist = [[None] * BUCKETS for _ in range(4)]
        self.pipeline = collections.deque([0] * LATENCY)
        self.recent = collections.deque(maxlen=2 * LATENCY)
        self.waiting_reads = []
        self.dump_log = []
        self.commit_cycles = []
        self.sequence_log = []
        self.cfg_window = 0
        self.run_before_cfg_reset = False
        self._reset_registers()
        self._reset_core()

    # derived fields

    @property
    def coef_limits(self):
        half = 1 << (self.coef_width - 1)
        return -half, half - 1

    @property
    def unity_gain(self):
        return 1 << (self.coef_width - 1)

    @property
    def run(self):
        return bool(self.ctrl & RUN)

    @property
    def cal_en(self):
        return bool(self.ctrl & CAL_EN)

    @property
    def avg_shift(self):
        return self.ctrl >> 4 & 7

    @property
    def cal_ref(self):
        return self.ctrl >> 8 & 7

    # recording stops as the dump slot enters stage 2, and the freeze shows once it leaves stage 19
    @property
    def frozen(self):
        return self.dump_held and self.cycle + 1 >= self.freeze_cycle

    # resets

    def _reset_registers(self):
        self.ctrl = 0
        self.cal_shift = CAL_SHIFT_RESET
        self.shadow_offset = [0] * 5
        self.shadow_gain = [self.unity_gain] * 5
        self.shadow_skew = [0] * 5
        self.shadow_wi = [0] * 4
        self.shadow_wq = [0] * 4
        self.offset = [0] * 5
        self.gain = [self.unity_gain] * 5
        self.skew = [0] * 5
        self.wi = [0] * 4
        self.wq = [0] * 4
        self.dump_held = False
        self.dump_word = 0
        self.freeze_cycle = None
        self._select_coefficients()

    def _reset_core(self):
        self.aligned = False
        self.bucket = 0
        self.tag_known = False
        self.expected_tag = 0
        self.errors = 0
        self.acc = [[0, 0, 0] for _ in range(5)]
        self.stats = [[0, 0, 0] for _ in range(5)]
        self.cal_count = 0
        self.cal_dumps = 0
        self.previous_calib = False
        self.previous_c3 = 0
        self.sequence_start = None
        self.sequence_step = 0
        self.commit_pending = False
        self.swap_requested = False
        self.swap_busy_until = None
        self.bank = 0
        self.maps = [bytearray(BUCKETS), bytearray(BUCKETS)]
        self.lfsr = LFSR_RESET
        self.turn_counter = 3

    def core_reset(self):
        # writes of slots still in flight may or may not have reached the macros
        for entry in self.recent:
            if entry.table is self.hist and entry.cycle > self.cycle - LATENCY and entry.old != entry.new:
                self.hist[entry.index][entry.bucket] = None
        self.recent.clear()
        for reading in self.waiting_reads:
            reading.value = None
        self.waiting_reads = []
        self.pipeline = collections.deque([None] * LATENCY)
        self.cfg_window = 0
        # a dropped dump slot completes its freeze
        if self.dump_held:
            self.freeze_cycle = min(self.freeze_cycle, self.cycle + 1)
        self._reset_core()

    def cfg_reset(self):
        # slots past stage 2 may take the reset weights, and the next three may still see run
        for entry in self.recent:
            if entry.cycle > self.cycle - 6 and entry.give:
                entry.table[entry.index][entry.bucket] = None
        for index in range(LATENCY - 6, LATENCY):
            self.pipeline[index] = None
        for reading in self.waiting_reads:
            reading.value = None
        self.waiting_reads = []
        self.run_before_cfg_reset = self.run
        self.cfg_window = 3
        self._reset_registers()

    # register file

    def _coefficient_view(self, field, sub_adc):
        if field == 0:
            return self.shadow_offset[sub_adc] & MASK32
        if field == 1:
            return self.shadow_gain[sub_adc]
        return self.shadow_skew[sub_adc] & MASK32

    def status(self):
        swap_pending = self.swap_requested or (
            self.swap_busy_until is not None and self.cycle + 1 < self.swap_busy_until)
        return (int(self.aligned) | int(swap_pending) << 1 | self.bank << 2
                | int(self.commit_pending) << 3 | int(self.frozen) << 4
                | int(self.sequence_start is not None) << 5)

    def read(self, address):
        address &= 0xFFFC
        if address == ID:
            return True, BLOCK_ID
        if address == CTRL:
            return True, self.ctrl
        if address == STATUS:
            return True, self.status()
        if address == ERRORS:
            return True, self.errors
        if address == COMMAND:
            return True, 0
        if address == DUMP:
            return True, self.dump_word if self.frozen else 0
        if address == CAL_SHIFT:
            return True, self.cal_shift
        if address == CAL_DUMPS:
            return True, self.cal_dumps
        if OFFSET <= address < WI:
            sub_adc, field = divmod(address - OFFSET, 16)
            if field < 12:
                return True, self._coefficient_view(field // 4, sub_adc)
            return False, 0
        if WI <= address < WI + 16:
            return True, self.shadow_wi[(address - WI) // 4] & MASK32
        if WQ <= address < WQ + 16:
            return True, self.shadow_wq[(address - WQ) // 4] & MASK32
        if SUM <= address < SUM + 60:
            sub_adc, field = divmod(address - SUM, 12)
            return True, self.stats[sub_adc][field // 4]
        if BASE <= address < BASE + 4 * BUCKETS:
            return True, self.base[(address - BASE) // 4]
        if AVG <= address < AVG + 4 * BUCKETS:
            bucket = (address - AVG) // 4
            if self.swap_requested:
                reading = PendingRead(bucket)
                self.waiting_reads.append(reading)
                return True, reading
            return True, self._frozen_word(bucket)
        if HIST <= address < HIST + 16 * BUCKETS:
            macro, bucket = divmod((address - HIST) // 4, BUCKETS)
            return True, self.hist[macro][bucket]
        return False, 0

    def _frozen_word(self, bucket):
        frozen_bank = self.bank ^ 1
        if not self.maps[frozen_bank][bucket]:
            return 0
        return self.avg[frozen_bank][bucket]

    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        mask = byte_mask(strobe)
        if address == CTRL:
            self.ctrl = (self.ctrl & ~mask | data & mask) & CTRL_MASK
            return True
        if address == ERRORS:
            if strobe & 1:
                self.errors &= ~data & ERRORS_MASK
            return True
        if address == COMMAND:
            return self._command(data, strobe)
        if address == CAL_SHIFT:
            self.cal_shift = (self.cal_shift & ~mask | data & mask) & CAL_SHIFT_MASK
            return True
        if OFFSET <= address < WI:
            sub_adc, field = divmod(address - OFFSET, 16)
            if field >= 12 or self.cal_en:
                return False
            field //= 4
            merged = self._coefficient_view(field, sub_adc) & ~mask | data & mask
            if field == 0:
                self.shadow_offset[sub_adc] = signed(merged, self.coef_width)
            elif field == 1:
                self.shadow_gain[sub_adc] = merged & (1 << self.coef_width) - 1
            else:
                self.shadow_skew[sub_adc] = signed(merged, self.coef_width)
            return True
        if WI <= address < WQ + 16:
            weights = self.shadow_wi if address < WQ else self.shadow_wq
            lane = (address & 0xF) // 4
            merged = weights[lane] & MASK32 & ~mask | data & mask
            weights[lane] = signed(merged, self.coef_width)
            return True
        if BASE <= address < BASE + 4 * BUCKETS:
            bucket = (address - BASE) // 4
            old = self.base[bucket]
            if old is None and strobe != 0xF:
                self.base[bucket] = None
            else:
                self.base[bucket] = (old or 0) & ~mask | data & mask
            return True
        return False

    def _command(self, data, strobe):
        if not strobe & 1:
            return True
        swap_pending = self.status() >> 1 & 1
        if data & COMMIT and self.commit_pending:
            return False
        if data & SWAP and swap_pending:
            return False
        if data & COMMIT:
            self.commit_pending = True
        if data & SWAP:
            self.swap_requested = True
        if data & REARM and self.frozen:
            self.dump_held = False
            self.dump_word = 0
        return True

    # turn-boundary actions

    def _commit(self):
        self.commit_pending = False
        self.commit_cycles.append(self.cycle)
        self.wi = list(self.shadow_wi)
        self.wq = list(self.shadow_wq)
        if not self.cal_en:
            self.offset = list(self.shadow_offset)
            self.gain = list(self.shadow_gain)
            self.skew = list(self.shadow_skew)
            self._select_coefficients()

    def _swap(self):
        self.swap_requested = False
        self.bank ^= 1
        self.maps[self.bank] = bytearray(BUCKETS)
        self.swap_busy_until = self.cycle + LAST_STAGE
        for reading in self.waiting_reads:
            reading.value = self._frozen_word(reading.bucket)
            reading.swap_cycle = self.cycle
        self.waiting_reads = []

    # correction and fit

    def _select_coefficients(self):
        shift = self.coef_width - 12
        unity = ((0, self.unity_gain, 0),) * 4
        self.lane_coefficients = []
        for tag in range(8):
            if tag > 4:
                self.lane_coefficients.append(unity)
                continue
            lanes = []
            for lane in range(4):
                sub_adc = (tag + lane) % 5
                lanes.append((self.offset[sub_adc] >> shift, self.gain[sub_adc], self.skew[sub_adc]))
            self.lane_coefficients.append(tuple(lanes))

    def correct(self, samples, tag):
        x0, x1, x2, x3 = samples
        differences = (x1 - x0, (x2 - x0) >> 1, (x3 - x1) >> 1, x3 - x2)
        rounding = 1 << (self.coef_width - 5)
        shift = self.coef_width - 4
        corrected = []
        for x, d, (offset, gain, skew) in zip(samples, differences, self.lane_coefficients[tag]):
            corrected.append(saturate((gain * (x - offset) - skew * d + rounding) >> shift, 16))
        return corrected

    def fit(self, corrected):
        rounding = 1 << (self.coef_width - 4)
        shift = self.coef_width - 3
        i_sum = sum(w * c for w, c in zip(self.wi, corrected))
        q_sum = sum(w * c for w, c in zip(self.wq, corrected))
        return saturate((i_sum + rounding) >> shift, 20), saturate((q_sum + rounding) >> shift, 20)

    # calibration statistics and sequencer

    def _accumulate(self, corrected, tag):
        for lane, value in enumerate(corrected):
            accumulator = self.acc[(tag + lane) % 5]
            accumulator[0] = (accumulator[0] + value) & MASK32
            accumulator[1] = (accumulator[1] + abs(value)) & MASK32
            if lane:
                accumulator[2] = (accumulator[2] + abs(value - corrected[lane - 1])) & MASK32
            elif self.previous_calib:
                accumulator[2] = (accumulator[2] + abs(value - self.previous_c3)) & MASK32
        self.previous_c3 = corrected[3]
        self.cal_count += 1
        if self.cal_count == DUMP_INTERVAL:
            self.stats = self.acc
            self.acc = [[0, 0, 0] for _ in range(5)]
            self.cal_count = 0
            self.cal_dumps = (self.cal_dumps + 1) & 0xFFFF
            self.dump_log.append((self.cycle, self.stats))
            if self.cal_en:
                self.start_sequence()

    def start_sequence(self):
        if self.cal_ref > 4:
            return
        self.sequence_start = self.cycle
        self.sequence_step = 0
        self.sequence_reference = self.cal_ref
        self.sequence_shift = self.cal_shift

    def _sequencer(self):
        if self.sequence_start is None:
            return
        if self.cycle != self.sequence_start + 7 + 2 * self.sequence_step:
            return
        reference = self.sequence_reference
        if not self.cal_en:
            self.sequence_start = None
            return

        sub_adc = [s for s in range(5) if s != reference][self.sequence_step // 3]
        field = self.sequence_step % 3
        shift = self.sequence_shift >> (8 * field) & 0x1F
        if field == 0:
            difference = signed(self.stats[sub_adc][0], 32) - signed(self.stats[reference][0], 32)
        else:
            difference = self.stats[sub_adc][field] - self.stats[reference][field]
        delta = difference >> shift

        low, high = self.coef_limits
        if field == 0:
            value = max(low, min(high, self.offset[sub_adc] + delta))
            self.offset[sub_adc] = self.shadow_offset[sub_adc] = value
        elif field == 1:
            value = max(0, min((1 << self.coef_width) - 1, self.gain[sub_adc] - delta))
            self.gain[sub_adc] = self.shadow_gain[sub_adc] = value
        else:
            value = max(low, min(high, self.skew[sub_adc] + delta))
            self.skew[sub_adc] = self.shadow_skew[sub_adc] = value
        self._select_coefficients()
        self.sequence_log.append((self.cycle, sub_adc, field, value))

        self.sequence_step += 1
        if self.sequence_step == SEQUENCE_LENGTH:
            self.sequence_start = None

    # tables

    def _average(self, bucket, phase_error, charge_value):
        shift = self.avg_shift
        dither = self.lfsr & ((1 << shift) - 1)
        self.lfsr = lfsr_next(self.lfsr)
        words = self.avg[self.bank]
        marked = self.maps[self.bank]
        if phase_error is None:
            words[bucket] = None
        elif not marked[bucket]:
            words[bucket] = charge_value << 16 | phase_error
        elif words[bucket] is not None:
            words[bucket] = average(words[bucket], phase_error, charge_value, shift, dither)
        marked[bucket] = 1
        self.recent.append(TableWrite(self.avg, self.cycle, self.bank, bucket, None, words[bucket], True))

    def _record(self, active, give, bucket, word, beam_dump):
        if active and bucket == 0:
            self.turn_counter = (self.turn_counter + 1) & 3
        if not active or self.dump_held:
            return
        value = word if give else 0
        old = self.hist[self.turn_counter][bucket]
        self.hist[self.turn_counter][bucket] = value
        self.recent.append(TableWrite(self.hist, self.cycle, self.turn_counter, bucket, old, value, give))
        if beam_dump:
            self.dump_held = True
            self.dump_word = self.turn_counter << 16 | bucket
            self.freeze_cycle = self.cycle + LAST_STAGE

    def _uncertain_slot(self, bucket, valid, turn, beam_dump):
        # run may still be set for these slots, so an empty slot may write zero
        self.cfg_window -= 1
        if not (self.aligned and self.run_before_cfg_reset):
            return
        if valid or turn or beam_dump or bucket == 0:
            raise ValueError("slot with a bunch, marker or dump inside a configuration reset window")
        if self.hist[self.turn_counter][bucket] != 0:
            self.hist[self.turn_counter][bucket] = None

    # slots

    def unseen_slot(self):
        self.cycle += 1
        self.pipeline.append(None)
        return self.pipeline.popleft()

    def step(self, word):
        self.cycle += 1
        data = word & (1 << 48) - 1
        tag = word >> 48 & 7
        valid = bool(word >> 51 & 1)
        turn = bool(word >> 52 & 1)
        beam_dump = bool(word >> 53 & 1)

        self._sequencer()

        # bucket counter and slot class
        previous = self.bucket
        was_aligned = self.aligned
        if turn:
            self.bucket = 0
            self.aligned = True
        else:
            self.bucket = (previous + 1) % BUCKETS
        bucket = self.bucket
        active = self.aligned and self.run
        give = active and valid
        calib = give and tag < 5

        # checks
        if active and was_aligned:
            if turn and previous != BUCKETS - 1:
                self.errors |= MARKER_EARLY
            if not turn and previous == BUCKETS - 1:
                self.errors |= MARKER_MISSING
        if give and tag > 4:
            self.errors |= TAG_RANGE
        if calib:
            if not self.tag_known:
                self.tag_known = True
                self.expected_tag = tag
            elif tag != self.expected_tag:
                self.errors |= TAG_SEQUENCE
        self.expected_tag = (self.expected_tag + 4) % 5

        # turn boundary
        if not active or bucket == 0:
            if self.commit_pending:
                self._commit()
            if self.swap_requested:
                self._swap()

        uncertain = self.cfg_window > 0
        if uncertain:
            self._uncertain_slot(bucket, valid, turn, beam_dump)

        # datapath and tables
        result = 0
        history_word = 0
        if give:
            samples = [signed(data >> (12 * k), 12) for k in range(4)]
            corrected = self.correct(samples, tag)
            i_sum, q_sum = self.fit(corrected)
            if calib:
                self._accumulate(corrected, tag)
            phase, amplitude = cordic(i_sum, q_sum)
            base = self.base[bucket]
            if base is None:
                result = history_word = phase_error = charge_value = None
            else:
                phase_error = (phase - base) & 0xFFFF
                charge_value = charge(amplitude, base >> 16)
                history_word = charge_value << 16 | phase_error
                result = 1 << 41 | bucket << 32 | history_word
            self._average(bucket, phase_error, charge_value)
        self.previous_calib = calib
        self._record(active, give, bucket, history_word, beam_dump)

        self.pipeline.append(None if uncertain else result)
        return self.pipeline.popleft()
