"""Bit-exact reference model of Bobbinet-DMC: one frame through the data path, and the frame hand-over.

The data path follows the number formats of the interface specification step by step, keeping the hysteresis
and creep states between frames. The hand-over model replays frame arrival times through the two receive
buffer halves, the early release and the overrun rule, and says which frames are delivered.
"""

ACTUATORS = 128
OPERATORS = 16
CLEAR_CYCLES = 512


def start_margin(lanes):
    """Longest wait for the lanes that still meets the latency limit of P + 250 core cycles."""
    return 250 - 47 - 4 * lanes


def sat16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


class Configuration:
    """Register and memory contents, in the units of the address map."""

    def __init__(self):
        self.coefficients = [[0] * ACTUATORS for _ in range(ACTUATORS)]
        self.weights = [[0] * OPERATORS for _ in range(ACTUATORS)]
        self.alpha = [[0, 0] for _ in range(ACTUATORS)]
        self.beta = [[0, 0] for _ in range(ACTUATORS)]
        self.thresholds = [0] * OPERATORS
        self.row_shift = 0
        self.hyst_shift = 0
        self.out_offset = 0
        self.clamp_low = 0x0000
        self.clamp_high = 0xFFFF

    def spi_image(self):
        """Every writable word as {SPI address: 16-bit data}."""
        image = {}
        for row in range(ACTUATORS):
            for column in range(ACTUATORS):
                image[row * 128 + column] = self.coefficients[row][column] & 0xFFFF
        for actuator in range(ACTUATORS):
            for operator in range(OPERATORS):
                image[0x4000 + actuator * 16 + operator] = self.weights[actuator][operator] & 0xFFFF
            for k in range(2):
                image[0x4800 + actuator * 4 + k * 2] = self.alpha[actuator][k]
                image[0x4800 + actuator * 4 + k * 2 + 1] = self.beta[actuator][k] & 0xFFFF
        image[0x8008] = self.row_shift
        image[0x8009] = self.hyst_shift
        image[0x800A] = self.out_offset & 0xFFFF
        image[0x800B] = self.clamp_low
        image[0x800C] = self.clamp_high
        for operator in range(1, OPERATORS):
            image[0x8010 + operator] = self.thresholds[operator]
        return image


class DataPath:
    """The frame computation with its states. A fresh object is the state after reset or clear."""

    def __init__(self, configuration):
        self.configuration = configuration
        self.play = [[0] * OPERATORS for _ in range(ACTUATORS)]
        self.creep = [[0, 0] for _ in range(ACTUATORS)]

    def row_results(self, commands):
        c = self.configuration
        results = []
        for row in range(ACTUATORS):
            accumulator = sum(c.coefficients[row][j] * commands[j] for j in range(ACTUATORS))
            assert -(1 << 39) <= accumulator < (1 << 39)
            results.append(sat16(round_shift(accumulator, c.row_shift)))
        return results

    def hysteresis(self, actuator, x):
        c = self.configuration
        states = self.play[actuator]
        total = 0
        for operator in range(OPERATORS):
            radius = c.thresholds[operator] if operator else 0
            state = min(max(states[operator], x - radius), x + radius)
            assert -32768 <= state <= 32767
            states[operator] = state
            total += c.weights[actuator][operator] * state
        assert -(1 << 35) <= total < (1 << 35)
        return sat16(round_shift(total, c.hyst_shift))

    def creep_step(self, actuator, v):
        c = self.configuration
        states = self.creep[actuator]
        errors = [v - states[0], v - states[1]]
        correction = round_shift(c.beta[actuator][0] * errors[0] + c.beta[actuator][1] * errors[1], 15)
        y = sat16(v + correction)
        for k in range(2):
            states[k] += round_shift(c.alpha[actuator][k] * errors[k], 16)
            assert -32768 <= states[k] <= 32767
        return y

    def drive_code(self, y):
        c = self.configuration
        return min(max(y + c.out_offset, c.clamp_low), c.clamp_high)

    def frame(self, commands):
        """Drive codes (unsigned 16) of one frame of signed commands, in actuator order."""
        codes = []
        for actuator, x in enumerate(self.row_results(commands)):
            v = self.hysteresis(actuator, x)
            y = self.creep_step(actuator, v)
            codes.append(self.drive_code(y))
        return codes


class HandOver:
    """Timing of the receive buffer halves and the overrun rule, in core cycles at the pins.

    margin is START_MARGIN. ready_delay runs from the last word at the pins to the frame-ready event in the
    core, release_delay from the core's release to the free half counted at the receiver.
    """

    def __init__(self, lanes=8, margin=None, ready_delay=8, release_delay=6):
        self.sweep_cycles = 16384 // lanes
        self.release_step = (128 // lanes - 1) * 128
        self.margin = start_margin(lanes) if margin is None else margin
        self.ready_delay = ready_delay
        self.release_delay = release_delay

    def run(self, frames):
        """frames: (first word time, last word time) pairs in order of arrival.

        Returns one outcome a frame: ("delivered", sweep start), ("late", None) for an overrun at the
        margin, or ("full", None) for a frame that found no free half at its first word.
        """
        releases = []
        held = 0
        lanes_free = float("-inf")
        outcomes = []
        for first, last in frames:
            held -= sum(1 for time in releases if time <= first)
            releases = [time for time in releases if time > first]
            if held >= 2:
                outcomes.append(("full", None))
                continue
            held += 1
            ready = last + self.ready_delay
            start = max(ready, lanes_free)
            if start - ready > self.margin:
                releases.append(ready + self.margin + self.release_delay)
                outcomes.append(("late", None))
                continue
            lanes_free = start + self.sweep_cycles
            releases.append(start + self.release_step + self.release_delay)
            outcomes.append(("delivered", start))
        return outcomes


def schedule(frames, period, trickle, core_per_rx=2.0):
    """(first, last) word times in core cycles of frames sent every period rx cycles.

    A contiguous frame sends its 128 words on consecutive rx cycles. A trickled frame spreads words 0 to 126
    eight rx cycles apart and sends word 127 on the rx cycle before the next frame's first word.
    """
    times = []
    for frame in range(frames):
        start = frame * period
        last = start + (period - 1 if trickle else 127)
        times.append((start * core_per_rx, last * core_per_rx))
    return times
