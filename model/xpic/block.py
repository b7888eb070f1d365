from dataclasses import dataclass, field

from xpic import inverse, partition_units, phase

BINS = 1024
BAND = 256
PARTITIONS = 4
PILOTS = 32

# check modes of an expected output line
EXACT = 0
EXACT_OR_ZERO = 1
ONE_OF = 2
ONE_OF_OR_ZERO = 3
ALTERNATIVE = 8
SEGMENT_END = 15

# register map
ID = 0x000
PILOT = 0x004
SMOOTH = 0x008
LOOP = 0x00C
NOISE = 0x010
SCALE = 0x014
STATUS = 0x018
REFRESH = 0x01C
PHASE = 0x020
SYMBOLS = 0x024

ID_VALUE = 0x5850_4943
RESET_VALUES = {PILOT: 0x0000_0200, SMOOTH: 0x2, LOOP: 0x401, NOISE: 256, SCALE: 0xA12}
WRITE_MASKS = {PILOT: 0x1F03, SMOOTH: 0x7, LOOP: 0xF07, NOISE: 0xFFFF, SCALE: 0xF1F}

PILOT_ERROR = 1
SHORT_ERROR = 2
BIN_ERROR = 4
SOS_ERROR = 8

# refresh limit in symbols by multiplier count
REFRESH_SYMBOLS = {4: 4, 5: 4, 6: 3, 7: 3, 8: 2}

# bounds in clk cycles used for the candidate windows
INTERP_LATENCY = 96
ENGINE_LATENCY = 384


@dataclass(frozen=True)
class Config:
    period_code: int
    offset: int
    smooth_shift: int
    kp_shift: int
    ki_shift: int
    noise: int
    wt_shift: int
    out_shift: int

    @classmethod
    def from_registers(cls, registers):
        pilot = registers[PILOT]
        loop = registers[LOOP]
        scale = registers[SCALE]
        return cls(
            period_code=pilot & 0x3,
            offset=(pilot >> 8) & 0x1F,
            smooth_shift=registers[SMOOTH] & 0x7,
            kp_shift=loop & 0x7,
            ki_shift=(loop >> 8) & 0xF,
            noise=registers[NOISE] & 0xFFFF,
            wt_shift=scale & 0x1F,
            out_shift=(scale >> 8) & 0xF,
        )

    @property
    def period(self):
        return phase.PERIODS[self.period_code]

    def is_pilot(self, local):
        position = local % self.period
        return position == self.offset or position == self.offset + 1


@dataclass
class Symbol:
    index: int
    config: Config
    first_beat: int
    words: list = field(default_factory=list)
    close_beat: int = 0
    correction: tuple = (0, 0)


@dataclass
class Snapshot:
    symbol: int
    close_beat: int
    estimates: list


@dataclass
class Line:
    mode: int
    sos: int = 0
    pilot: int = 0
    bin: int = 0
    data: int = 0
    count: int = 0

    def hex(self):
        word = (self.mode << 92) | (self.count << 80) | (self.sos << 76) | (self.pilot << 75)
        word |= (self.bin << 64) | self.data
        return f"{word:024x}"


class Block:
    def __init__(self, inv_mults=4):
        self.refresh_cycles = REFRESH_SYMBOLS[inv_mults] * BINS
        self.registers = dict(RESET_VALUES)
        self.status = 0
        self.weight_cache = {}
        self.core_reset()

    # resets

    def core_reset(self):
        self.beat_count = 0
        self.symbol = None
        self.symbols = []
        self.snapshots = [[] for _ in range(PARTITIONS)]
        self.smoothed = [[[0] * 8 for _ in range(PILOTS)] for _ in range(PARTITIONS)]
        self.valid = [[False] * PILOTS for _ in range(PARTITIONS)]
        self.loop = phase.PhaseLoop()
        self.thetas = [phase.initial_theta_cos_sin(), phase.initial_theta_cos_sin()]
        self.last_phase = 0
        self.symbol_count = 0

    def control_reset(self):
        self.registers = dict(RESET_VALUES)
        self.status = 0

    # registers

    def write(self, address, data, strobes=0xF):
        mask = 0
        for byte in range(4):
            if strobes >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if address == STATUS:
            self.status &= ~(data & mask & 0xF)
        elif address in WRITE_MASKS:
            keep = self.registers[address] & ~mask
            self.registers[address] = (keep | (data & mask)) & WRITE_MASKS[address]

    def read(self, address):
        """Value after every closed symbol has been processed; REFRESH is timing only."""
        if address == ID:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == STATUS:
            return self.status
        if address == PHASE:
            return self.last_phase
        if address == SYMBOLS:
            return self.symbol_count
        return 0

    # input

    def beat(self, sos, pilot, index, data):
        position = self.beat_count
        self.beat_count += 1

        if sos:
            if self.symbol is not None:
                self.status |= SHORT_ERROR
                self.close(position)
            config = Config.from_registers(self.registers)
            self.symbol = Symbol(len(self.symbols), config, position)

        if self.symbol is None:
            self.status |= SOS_ERROR
            return

        symbol = self.symbol
        counter = len(symbol.words)
        if index != counter:
            self.status |= BIN_ERROR
        if pilot != int(symbol.config.is_pilot(counter % BAND)):
            self.status |= PILOT_ERROR
        symbol.words.append(data)
        if len(symbol.words) == BINS:
            self.close(position)

    def close(self, position):
        symbol = self.symbol
        self.symbol = None
        symbol.close_beat = position
        config = symbol.config
        theta = self.thetas[symbol.index]

        events = phase.estimate_stream([symbol.words], config.period_code, config.offset, [theta])
        residual_re = 0
        residual_im = 0
        for partition in range(PARTITIONS):
            states = self.smoothed[partition]
            valid = self.valid[partition]
            residual = partition_units.PilotResidual()
            for event in events[partition]:
                if event[0] == 'pe':
                    pair = event[1]
                    estimate = partition_units.estimate_values(event[2])
                    states[pair], rho_re, rho_im = partition_units.smoother_update(
                        states[pair], valid[pair], estimate, config.smooth_shift)
                    valid[pair] = True
                    residual.add(rho_re, rho_im)
                else:
                    residual_re += residual.rho_re
                    residual_im += residual.rho_im
                    residual.close()
                    self.snapshot(partition, symbol)

        result = self.loop.update(residual_re, residual_im, config.kp_shift, config.ki_shift)
        symbol.correction = (result['cos'], result['sin'])
        self.thetas.append(result['theta_cos_sin'])
        self.last_phase = result['status']
        self.symbol_count += 1
        self.symbols.append(symbol)

    def snapshot(self, partition, symbol):
        if len(symbol.words) >= BAND * (partition + 1):
            close_beat = symbol.first_beat + BAND * partition + BAND - 1
        else:
            close_beat = symbol.close_beat
        config = symbol.config
        words = partition_units.interpolate_band(
            self.smoothed[partition], self.valid[partition], config.period, config.offset)
        estimates = [partition_units.estimate_pairs(hest0, hest1) for hest0, hest1 in words]
        self.snapshots[partition].append(Snapshot(symbol.index, close_beat, estimates))

    # output

    def weights(self, estimate, noise, wt_shift):
        key = (estimate, noise, wt_shift)
        if key not in self.weight_cache:
            self.weight_cache[key] = inverse.weights(estimate, noise, wt_shift)
        return self.weight_cache[key]

    def end_segment(self):
        """Expected output lines of each closed symbol; the caller adds the segment end."""
        per_symbol = []
        for symbol in self.symbols:
            lines = []
            for counter, word in enumerate(symbol.words):
                lines.extend(self.output(symbol, counter, word))
            per_symbol.append(lines)
        return per_symbol

    def window(self, symbol, partition, local):
        """Candidate snapshots for one bin and whether it can still be zero."""
        # Time is counted in accepted beats, which never outnumber cycles, so
        # every bound below is a lower bound on the cycles that have passed.
        snapshots = self.snapshots[partition]
        ahead = sum(min(BAND, max(0, len(symbol.words) - BAND * k)) for k in range(partition))
        elapsed = symbol.close_beat + ahead
        settle = INTERP_LATENCY + self.refresh_cycles + ENGINE_LATENCY

        newest = symbol.index
        for later in self.symbols[symbol.index + 1:]:
            newest = later.index
            if len(later.words) > BAND * partition:
                break

        oldest = None
        for snapshot in snapshots:
            if elapsed - snapshot.close_beat >= settle:
                oldest = snapshot.symbol
        zero = elapsed + local - snapshots[0].close_beat < settle + BAND
        if oldest is None:
            oldest = 0
        chosen = [s for s in snapshots if oldest <= s.symbol <= newest]
        return chosen, zero

    def output(self, symbol, counter, word):
        partition = counter // BAND
        local = counter % BAND
        config = symbol.config
        line = Line(EXACT, sos=int(counter == 0), pilot=int(config.is_pilot(local)), bin=counter)

        chosen, zero = self.window(symbol, partition, local)
        first = max(0, chosen[0].symbol - 4)
        settings = {(s.config.noise, s.config.wt_shift) for s in self.symbols[first:chosen[-1].symbol + 1]}
        cos, sin = symbol.correction

        candidates = []
        nominal = max(chosen[0].symbol, min(chosen[-1].symbol, symbol.index - 2))
        ordered = sorted(chosen, key=lambda s: abs(s.symbol - nominal))
        for snapshot in ordered:
            estimate = snapshot.estimates[local]
            for noise, wt_shift in sorted(settings):
                wt0, wt1 = partition_units.weight_words(self.weights(estimate, noise, wt_shift))
                data = partition_units.equalize_bin(word, wt0, wt1, cos, sin, config.out_shift)
                if data not in candidates:
                    candidates.append(data)

        line.data = candidates[0]
        if len(candidates) == 1:
            line.mode = EXACT_OR_ZERO if zero else EXACT
            return [line]
        line.mode = ONE_OF_OR_ZERO if zero else ONE_OF
        line.count = len(candidates) - 1
        return [line] + [Line(ALTERNATIVE, data=data) for data in candidates[1:]]
