#!/usr/bin/env python3
"""Roskilde-NSC bench case generator."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nsc_neuron  # noqa: E402
import nsc_network as network  # noqa: E402

FIFO_DEPTH = 64
MAX_SEGMENTS = 4
INPUT_RUNNING = 0
INPUT_STOPPED = 1
NO_STEP = 0xFFFF

# Words presented in the last 16 cycles before an out_step may miss the next step's snapshot
INPUT_GUARD_CYCLES = 16

# Table index step of the exponential sweep, 0.5 mV
SWEEP_SHIFT = 3


def mv(value):
    """Return a membrane value in mV as a 24-bit state field."""
    return round(value * (1 << nsc_neuron.STATE_FRACTION_BITS))


def izhikevich(a, b, c, d, bias):
    """Return Izhikevich parameter words with an extra constant drive in model units."""
    words = nsc_neuron.izhikevich_parameters(a, b, c, d)
    words[2] = nsc_neuron.to_unsigned(round(0.1 * (140.0 + bias) * 2 ** 14))
    return words


def probe():
    """Return parameter words of a population that only sums its input currents and never crosses."""
    words = [0] * nsc_neuron.PARAMETER_COUNT
    words[5] = nsc_neuron.to_unsigned(nsc_neuron.STATE_MAX)
    return words


def adex_tonic(rest):
    """Return AdEx parameter words whose leak target sits above threshold, so it fires on its own."""
    return nsc_neuron.adex_parameters(200, 10, rest, -50, 1, 2, 30, 20, -58)


class Case:
    """Stimulus, memory images and expected results of one bench run."""

    def __init__(self, name, step_period, seed):
        self.name = name
        self.step_period = step_period
        self.random = random.Random(seed)
        self.parameters = [[0] * network.PARAMETER_SLOTS for _ in range(network.POPULATIONS)]
        self.states = [0] * network.NEURONS
        self.synapses = [[0] * network.SYNAPSE_WORDS for _ in range(network.LANES)]
        self.inputs = []
        self.segments = [4]
        self.state_checks = []
        self.ring_checks = []
        self.expect_overrun = 0
        self.burst_step = NO_STEP
        self.spikes = []
        self.final_states = []
        self.final_ring = []
        self.model = None
        self.drops = 0
        self.engine_reset_after = set()
        self.flush_expected = False
        self.nonzero_ring_checks = 0

    def set_population(self, population, words):
        """Store the ten parameter words of a population."""
        self.parameters[population][:nsc_neuron.PARAMETER_COUNT] = words

    def set_neuron(self, neuron, population, v, u=0):
        """Store the initial state word of a neuron."""
        self.states[neuron] = nsc_neuron.pack_state(population, v, u)

    def set_row(self, neuron, synapses):
        """Store a neuron's row of up to eight (target, delay, weight) synapses."""
        fields = [network.synapse_field(*synapse) for synapse in synapses]
        lane, local = neuron >> 8, neuron & 0xFF
        for j, word in enumerate(network.row_words(fields)):
            self.synapses[lane][network.ROW_WORDS * local + j] = word

    def add_input(self, step, offset, neuron, time, kind=INPUT_RUNNING):
        """Schedule one recorded word, offset in clk cycles after the step's out_step."""
        if kind == INPUT_RUNNING and not 1 <= offset < self.step_period - INPUT_GUARD_CYCLES:
            raise ValueError(f"{self.name}: input offset {offset} outside the served window")
        self.inputs.append((kind, step, offset, network.event_word(neuron, time)))

    def simulate(self):
        """Run the model over every segment and collect the expected results."""
        self.model = network.Network(self.parameters, self.states, self.synapses)
        arrivals = {}
        for kind, step, offset, word in sorted(self.inputs, key=lambda entry: entry[1:3]):
            if kind == INPUT_RUNNING:
                arrivals.setdefault(step, []).append(word)
        step = 0
        for length in self.segments:
            first = step
            last = step + length - 1
            for _ in range(length):
                served = self.accepted(arrivals, step - 1) if step - 1 in arrivals and step > first else []
                for word in self.model.run_step(served):
                    self.spikes.append((step, word))
                step += 1
            if last in arrivals and not self.flush_expected:
                raise ValueError(f"{self.name}: words sent in the stopping step {last} are flushed")
            if last in self.engine_reset_after:
                self.model.engine_reset()
        self.final_states = [(neuron, self.model.states[neuron]) for neuron in self.state_checks]
        if self.nonzero_ring_checks:
            self.ring_checks = self.nonzero_ring_words(self.nonzero_ring_checks)
        self.final_ring = [(lane, address, self.model.ring_word(lane, address)) for lane, address in self.ring_checks]

    def nonzero_ring_words(self, count):
        """Return (lane, address) of the first ring words of each lane that hold a current."""
        words = []
        for lane in range(network.LANES):
            nonzero = [address for address in range(network.RING_WORDS) if self.model.ring_word(lane, address)]
            words += [(lane, address) for address in nonzero[:count]]
        return words

    def accepted(self, arrivals, step):
        """Return the words of one step that the FIFO keeps, counting the ones it drops."""
        words = arrivals[step]
        if len(words) > FIFO_DEPTH:
            if step - 1 in arrivals:
                raise ValueError(f"{self.name}: overflow step {step} must follow a step without input")
            self.drops += len(words) - FIFO_DEPTH
        return words[:FIFO_DEPTH]

    def settings(self):
        """Return the 16 settings words."""
        words = [0] * 16
        words[0] = self.step_period
        words[1] = len(self.segments)
        for index, length in enumerate(self.segments):
            words[2 + index] = length
        words[6] = self.expect_overrun
        words[7] = int(self.model.ring_saturated or self.model.saturation_pending())
        words[8] = self.drops
        words[9] = self.model.event_count
        words[10] = self.model.update_count
        words[11] = self.model.step
        words[12] = self.burst_step
        words[13] = self.model.crossing_count
        return words

    def write(self, root):
        """Write every $readmemh file of the case."""
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        flat_parameters = [word for population in self.parameters for word in population]
        flat_synapses = [word for bank in self.synapses for word in bank]
        inputs = [(kind << 60) | (step << 44) | (offset << 24) | word
                  for kind, step, offset, word in sorted(self.inputs, key=lambda entry: (entry[0], entry[1], entry[2]))]
        spikes = [(step << 32) | word for step, word in sorted(self.spikes)]
        states = [(neuron << 64) | word for neuron, word in self.final_states]
        ring = [(lane << 48) | (address << 32) | word for lane, address, word in self.final_ring]
        write_hex(directory, "settings.hex", 8, self.settings())
        write_hex(directory, "parameters.hex", 6, flat_parameters)
        write_hex(directory, "state.hex", 16, self.states)
        write_hex(directory, "synapse.hex", 16, flat_synapses)
        write_hex(directory, "input.hex", 16, [len(inputs)] + inputs)
        write_hex(directory, "spikes.hex", 16, [len(spikes)] + spikes)
        write_hex(directory, "final_state.hex", 20, [len(states)] + states)
        write_hex(directory, "final_ring.hex", 16, [len(ring)] + ring)
        print(f"{self.name}: {self.model.step} steps, {len(self.spikes)} spikes, {self.model.event_count} events, "
              f"{len(self.inputs)} input words, {self.drops} dropped, saturated {self.settings()[7]}")


def write_hex(directory, name, digits, words):
    """Write one $readmemh file with its generated-by comment."""
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("// Generated by model/gen_cases.py\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def random_row(case, targets, count=8, weights=(-600, 1200)):
    """Return a row of valid synapses to random targets."""
    row = []
    for _ in range(count):
        weight = case.random.randint(*weights) or 1
        row.append((case.random.choice(targets), case.random.randint(8, 48), weight))
    return row


def build_workload():
    """Dense firing over all four lanes with full rows of spread targets and recorded input."""
    case = Case("workload", 10000, 1)
    case.segments = [2]
    case.set_population(0, izhikevich(0.02, 0.2, 0, 2, 400))
    case.set_population(1, izhikevich(0.1, 0.2, -65, 2, 600))
    case.set_population(2, adex_tonic(-35))
    case.set_population(4, probe())
    everyone = list(range(network.NEURONS))
    firing = [neuron for neuron in everyone if neuron & 0xFF < 240]

    # Keep populations in blocks, because the parameter fetch follows the population of each neuron
    for neuron in everyone:
        local = neuron & 0xFF
        if local >= 248:
            case.set_neuron(neuron, 4, 0)
            continue
        population = 0 if local < 112 else 1 if local < 224 else 2
        v = mv(case.random.uniform(-20.0, 25.0))
        u = round(0.1 * 0.2 * v) if population != 2 else 0
        case.set_neuron(neuron, population, v, u)
        case.set_row(neuron, random_row(case, everyone))

    # Send the specification's maximum of 32 recorded words in step 0, spread over the lanes
    for index in range(32):
        source = case.random.choice([n for n in firing if n >> 8 == index % 4])
        offset = 1 + index * (case.step_period - INPUT_GUARD_CYCLES - 2) // 32
        case.add_input(0, offset, source, case.random.randint(0, 255))
    case.state_checks = [0 * 256 + 5, 1 * 256 + 200, 2 * 256 + 230, 3 * 256 + 252]
    case.nonzero_ring_checks = 1
    return case


def build_burst():
    """Every neuron crosses in step 1 while both ports stream."""
    # Run a period shorter than the burst, so that the burst step ends with its work and its length is measured
    case = Case("burst", 3000, 2)
    case.segments = [2]
    case.burst_step = 1
    case.flush_expected = True
    words = izhikevich(0.02, 0.2, -65, 8, 200)
    case.set_population(0, words)
    starts = burst_starts(words)
    everyone = list(range(network.NEURONS))
    for neuron in everyone:
        case.set_neuron(neuron, 0, *case.random.choice(starts))
        case.set_row(neuron, random_row(case, everyone, weights=(-300, 300)))
    for step in range(2):
        for _ in range(24):
            offset = case.random.randint(1, case.step_period - INPUT_GUARD_CYCLES - 1)
            case.add_input(step, offset, case.random.choice(everyone), case.random.randint(0, 255))
    case.state_checks = [lane * 256 + 255 for lane in range(4)]
    case.ring_checks = [(lane, 1023) for lane in range(4)]
    return case


def burst_starts(words):
    """Return initial membrane values that cross in step 1 and not in step 0."""
    starts = []
    for millivolts in range(-40, 30):
        v = mv(millivolts)
        u = round(0.1 * 0.2 * v)
        v0, u0, first = nsc_neuron.update_neuron(words, v, u, 0)
        _, _, second = nsc_neuron.update_neuron(words, v0, u0, 0)
        if first is None and second is not None:
            starts.append((v, u))
    if len(starts) < 4:
        raise ValueError("burst population has too few starting points")
    return starts


def build_latency():
    """One lone crossing with one synapse into another lane."""
    case = Case("latency", 2500, 3)
    case.segments = [2]
    words = izhikevich(0.02, 0.2, -65, 8, 200)
    case.set_population(0, probe())
    case.set_population(1, words)
    source = 0 * 256 + 40
    case.set_neuron(source, 1, *burst_starts(words)[-1])
    case.set_row(source, [(2 * 256 + 7, 8, 700)])
    case.state_checks = [source, 2 * 256 + 7]
    case.ring_checks = [(2, 7 * 4 + address) for address in range(4)]
    return case


def build_ring():
    """Same-word updates at distance 1 to 3, clears between them, straddles, empty codes and saturation."""
    case = Case("ring", 2500, 4)
    case.segments = [3]
    words = izhikevich(0.02, 0.2, -65, 8, 200)
    case.set_population(0, probe())
    case.set_population(1, words)
    start = burst_starts(words)[-1]
    sources = [lane * 256 + local for lane in range(4) for local in range(10, 16)]
    for source in sources:
        case.set_neuron(source, 1, *start)
    for index, source in enumerate(sources):
        lane, local = source >> 8, source & 0xFF
        near = ((lane + 1) % 4) * 256 + local + 2
        other = ((lane + 2) % 4) * 256 + local + 3
        far = ((lane + 3) % 4) * 256 + 200 + index
        if index % 3 == 0:
            # Delays 8, 12, 16, 20 at one crossing time reach slots pairwise in one word, so neighbours collide
            row = [(near, 8, 300), (near, 12, -200), (other, 8, 100), (near, 16, 250),
                   (other, 24, 80), (far, 30, 60), (near, 20, -150), (near, 9, 40)]
        elif index % 3 == 1:
            # A straddling event, then three entries on, the other half of the same word
            row = [(near, 12, 500), (other, 8, 70), (far, 16, 90), (near, 16, 333),
                   (near, 28, 120), (other, 29, -60), (far, 31, 45), (near, 30, 210)]
        else:
            row = [(near, 40, 30000), (near, 40, 30000), (other, 40, -30000), (other, 40, -30000),
                   (far, 0, 500), (far, 7, 500), (far, 49, 500), (far, 63, 500)]
        case.set_row(source, row)
    case.state_checks = [256 + 12, 256 + 13, 256 + 14, 512 + 17]
    case.ring_checks = [(1, local * 4 + a) for local in (12, 13, 14) for a in range(4)]
    return case


def build_input():
    """Recorded words in every phase of a step, at the end of a step, while stopped, and beyond the FIFO."""
    case = Case("input", 2500, 5)
    case.segments = [3, 4]
    case.flush_expected = True
    case.set_population(0, probe())
    sources = [lane * 256 + local for lane in range(4) for local in range(16, 24)]
    for index, source in enumerate(sources):
        target = ((source >> 8) + 1) % 4 * 256 + 100 + index
        case.set_row(source, [(target, 8 + index % 41, 64 + 3 * index), (target ^ 1, 8, -40)])
    empty_row = 250
    period = case.step_period
    for phase in range(24):
        case.add_input(0, 1 + phase * (period - INPUT_GUARD_CYCLES - 2) // 24, sources[phase], (phase * 37) & 0xFF)
    for tail in range(4):
        case.add_input(1, period - INPUT_GUARD_CYCLES - 4 + tail, sources[24 + tail], 255 - tail)
    for index in range(6):
        case.add_input(2, 200 + 10 * index, sources[index], 17 * index)
    for index in range(8):
        case.add_input(0, 0, sources[index], 3 * index, kind=INPUT_STOPPED)
        case.add_input(1, 0, sources[8 + index], 5 * index, kind=INPUT_STOPPED)
    for index in range(FIFO_DEPTH + 16):
        case.add_input(4, 100 + index, sources[index % len(sources)], (index * 11) & 0xFF)
    # Name one empty row 32 times, which keeps the step's word count busy across the input-port reset
    for index in range(32):
        case.add_input(5, 500 + index, empty_row, index)
    case.state_checks = [256 + 100 + i for i in range(0, 8, 2)]
    case.nonzero_ring_checks = 1
    return case


def build_overrun():
    """Convergent traffic into lane 0, first with every event straddling two ring words."""
    case = Case("overrun", 4000, 6)
    case.segments = [2]
    case.expect_overrun = 1
    words = izhikevich(0.02, 0.2, -65, 8, 200)
    case.set_population(0, probe())
    case.set_population(1, words)
    late = burst_starts(words)
    early = [v for v in (mv(x) for x in range(0, 30)) if nsc_neuron.update_neuron(words, v, 0, 0)[2] is not None]
    targets = list(range(256))
    for lane in (1, 2, 3):
        for local in range(128):
            neuron = lane * 256 + local
            if lane < 3:
                # Delay 40 puts every arrival five steps on, so step 0 sources all land on odd slot 5
                case.set_neuron(neuron, 1, case.random.choice(early), 0)
                row = [(case.random.choice(targets), 40, case.random.randint(-90, 90) or 1) for _ in range(8)]
            else:
                case.set_neuron(neuron, 1, *case.random.choice(late))
                row = random_row(case, targets, weights=(-90, 90))
            case.set_row(neuron, row)
    case.state_checks = [0, 1, 2, 3, 255]
    case.ring_checks = [(0, address) for address in range(8)]
    return case


def build_resets():
    """A small active network for reset tests in mid-traffic."""
    case = Case("resets", 3000, 7)
    case.segments = [2, 1]
    case.set_population(0, probe())
    case.set_population(1, izhikevich(0.02, 0.2, -65, 8, 300))
    everyone = list(range(network.NEURONS))
    active = [lane * 256 + local for lane in range(4) for local in range(16)]
    for neuron in active:
        v = mv(case.random.uniform(-60.0, 20.0))
        case.set_neuron(neuron, 1, v, round(0.02 * v))
        case.set_row(neuron, random_row(case, everyone, weights=(-200, 400)))
    case.engine_reset_after = {1}
    case.state_checks = active[:4]

    # Compare ring words that hold currents at the end, so that the later ring clears are seen to act
    case.nonzero_ring_checks = 2
    return case


def build_spi():
    """A quiet network that keeps the engine running for refused host accesses."""
    case = Case("spi", 2500, 8)
    case.segments = [2]
    case.set_population(0, probe())
    case.set_population(1, izhikevich(0.02, 0.2, -65, 8, 300))
    for local in range(0, 256, 64):
        neuron = 3 * 256 + local
        case.set_neuron(neuron, 1, mv(-20.0), 0)
        case.set_row(neuron, [(local + 1, 10, 500)])
    case.state_checks = [3 * 256, 3 * 256 + 64, 1, 65]
    case.ring_checks = [(0, 4), (0, 5), (0, 6), (0, 7)]
    return case


def build_bist():
    """A quiet network for BIST, with a start refused while the engine runs."""
    case = Case("bist", 2500, 9)
    case.segments = [1]
    case.set_population(0, probe())
    for neuron in (5, 300, 600, 1000):
        case.set_neuron(neuron, 0, mv(1.5 + neuron / 1000.0))
        case.set_row(neuron, [(neuron ^ 1, 20, 77)])
    case.state_checks = [5, 300, 600, 1000]
    return case


def build_populations():
    """Two populations that alternate from neuron to neuron in every lane, quiet in steps 0 and 2, all crossing in step 1."""
    case = Case("populations", 10000, 11)
    case.segments = [3]
    case.expect_overrun = 1
    words = izhikevich(0.02, 0.2, -65, 8, 200)

    # Give both populations the same parameters, so that only the population index changes between neighbours
    case.set_population(0, words)
    case.set_population(1, words)
    starts = burst_starts(words)
    for neuron in range(network.NEURONS):
        case.set_neuron(neuron, neuron % 2, *case.random.choice(starts))
    case.state_checks = [lane * 256 + local for lane in range(4) for local in (0, 1, 254, 255)]
    return case


def exp_sweep():
    """Return AdEx parameter words whose membrane change is the exponential term alone, against a constant drive."""
    # Leave ka and kb at zero, so the recovery value stays put and acts as each neuron's own drive
    words = [0] * nsc_neuron.PARAMETER_COUNT
    words[2] = 1 << nsc_neuron.PRODUCT_SHIFT
    words[5] = mv(40.0)
    words[6] = mv(-70.0)
    words[8] = mv(-20.0)
    words[9] = nsc_neuron.MODEL_ADEX | (SWEEP_SHIFT << 1)
    return [nsc_neuron.to_unsigned(word) for word in words]


def sweep_drive(words, v):
    """Return the least drive, as a recovery value, that still lets a neuron cross before time 128."""
    # More drive gives an earlier crossing, and at this edge a small error in the table entry moves the time
    low, high = nsc_neuron.STATE_MIN, nsc_neuron.STATE_MAX
    while high - low > 1:
        middle = (low + high) // 2
        time = nsc_neuron.update_neuron(words, v, middle, 0)[2]
        if time is not None and time < 128:
            low = middle
        else:
            high = middle
    if nsc_neuron.update_neuron(words, v, low, 0)[2] is None:
        raise ValueError(f"exponential sweep: no crossing from v {v}")
    return low


def clip_sites(words, v, u):
    """Return the saturations, by model line and direction, that one update of a neuron reaches."""
    sites = set()
    plain = nsc_neuron.saturate

    def recording(value, bits=nsc_neuron.STATE_BITS):
        result = plain(value, bits)
        if result != value:
            caller = sys._getframe(1)
            sites.add((caller.f_code.co_name, caller.f_lineno, value > result))
        return result

    nsc_neuron.saturate = recording
    try:
        nsc_neuron.update_neuron(words, v, u, 0)
    finally:
        nsc_neuron.saturate = plain
    return sites


def random_population(generator, model):
    """Return parameter words drawn over the whole 24-bit range."""
    words = [generator.getrandbits(24) for _ in range(nsc_neuron.PARAMETER_COUNT - 1)]
    return words + [model | (generator.randrange(16) << 1) if model == nsc_neuron.MODEL_ADEX else model]


def saturating_neurons(case, draws=8, neurons_per_draw=400):
    """Return two random populations and a few neurons that reach every saturation they can, in both directions."""
    best = None
    for _ in range(draws):
        populations = [random_population(case.random, nsc_neuron.MODEL_IZHIKEVICH),
                       random_population(case.random, nsc_neuron.MODEL_ADEX)]
        candidates = []
        for index in range(neurons_per_draw):
            v = nsc_neuron.to_signed(case.random.getrandbits(24))
            u = nsc_neuron.to_signed(case.random.getrandbits(24))
            candidates.append((index % 2, v, u, clip_sites(populations[index % 2], v, u)))
        reached = set().union(*(sites for *_, sites in candidates))
        if best is None or len(reached) > len(best[2]):
            best = (populations, candidates, reached)
    populations, candidates, reached = best

    # Cover the reached saturations greedily with as few neurons as possible
    chosen = []
    remaining = set(reached)
    while remaining:
        pick = max(candidates, key=lambda candidate: len(candidate[3] & remaining))
        chosen.append(pick[:3])
        remaining -= pick[3]
    return populations, chosen, len(reached)


def build_numeric():
    """AdEx neurons at every exponential table index, saturating updates and a crossing exactly at vpeak."""
    case = Case("numeric", 4500, 10)
    case.segments = [1]
    case.set_population(0, probe())

    # Put one neuron on every table index, 64 a lane
    sweep = exp_sweep()
    case.set_population(1, sweep)
    parameters = nsc_neuron.decode_parameters(sweep)
    bucket = 1 << (SWEEP_SHIFT + nsc_neuron.EXP_INDEX_SHIFT)
    for index in range(nsc_neuron.EXP_TABLE_SIZE):
        v = parameters["vt"] + (index - nsc_neuron.EXP_TABLE_OFFSET) * bucket + bucket // 2
        if nsc_neuron.exp_index(v, parameters["vt"], SWEEP_SHIFT) != index:
            raise ValueError(f"exponential sweep: v {v} misses index {index}")
        case.set_neuron((index % 4) * 256 + 32 + index // 4, 1, v, sweep_drive(sweep, v))

    # Land the new membrane value exactly on vpeak, so the interpolator sees a numerator equal to its denominator
    words = [0] * nsc_neuron.PARAMETER_COUNT
    words[2] = mv(3.0)
    words[5] = mv(-10.0) + words[2]
    words[6] = mv(-60.0)
    case.set_population(2, [nsc_neuron.to_unsigned(word) for word in words])
    case.set_neuron(3 * 256, 2, mv(-10.0), 0)

    # Follow the clamp neuron with the saturating ones, so that their state words are read in one sweep
    populations, chosen, reached = saturating_neurons(case)
    case.set_population(3, populations[0])
    case.set_population(4, populations[1])
    for offset, (population, v, u) in enumerate(chosen):
        case.set_neuron(3 * 256 + 1 + offset, 3 + population, v, u)
    print(f"numeric: {len(chosen)} neurons reach {reached} saturations of the model")
    case.state_checks = [3 * 256 + offset for offset in range(1 + len(chosen))]
    return case


BUILDERS = {
    "workload": build_workload,
    "burst": build_burst,
    "latency": build_latency,
    "ring": build_ring,
    "input": build_input,
    "overrun": build_overrun,
    "resets": build_resets,
    "spi": build_spi,
    "bist": build_bist,
    "numeric": build_numeric,
    "populations": build_populations,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases into tests/cases/<run>/.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()
    for name in arguments.runs:
        print(f"{name}: simulating")
        case = BUILDERS[name]()
        case.simulate()
        case.write(arguments.out)


if __name__ == "__main__":
    main()
