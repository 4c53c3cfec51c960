#!/usr/bin/env python3
# ===========================================================================
# gen_case.py
# Synthetic test case and expected model outputs
# ===========================================================================

import copy
import json
import sys
from pathlib import Path

import numpy as np

from wfd_model import (CommitModel, COMMIT_CODE, RESET_VALUE, PeakHold, image_frame, named_words,
                       peak_packets, snapshot_blocks)
from wfd_model.chain import condition, extract_records, firing_sum
from wfd_model.flash import PAGE_BYTES, address_record, record_addresses, record_words
from wfd_model.packets import BLOCK_SAMPLES
from wfd_model.registers import ADDRESS, CHANNELS, FIRINGS, FLAG_BIT
from wfd_model.session import ENVELOPE_SETTLED_FIRING
from wfd_model.synthetic import digitize, echoes

REPOSITORY = Path(__file__).resolve().parents[1]

# Host-side registers that the testbench host answers to
HOST_DEFAULTS = {
    "DEST_MAC_HI": 0x0200,
    "DEST_MAC_LO": 0x00000002,
    "DEST_IP":     0x0A000002,
    "DEST_PORT":   0x5748,
}

# Order in which a full set of settings is written
WRITE_ORDER = [
    "DEST_MAC_HI", "DEST_MAC_LO", "DEST_IP", "DEST_PORT",
    "FIRING_PERIOD", "RECORD_LEN", "START_DELAY", "TRIGGER_WIDTH", "FRAMES",
    "VELOCITY", "X0", "DX", "Z0", "DZ", "COLUMNS", "ROWS", "T0",
    "ELEM_X", "OFFSET", "GAIN", "CURVE", "ENV_SHIFT", "GATE",
]

CODE_NAME = {code: name for name, code in COMMIT_CODE.items()}

# Host commands passed through to host.txt unchanged; none of them moves the
# commit model in time
HOST_STEPS = {"W", "R", "FAULT", "DROP_RESPONSE", "RESETS", "WAIT_US", "WAIT_NS", "FLOOD",
              "CUT_RX", "STOP_REF", "TRIGGER_PERIOD", "LOSS_WITHIN", "RELEASES", "WX",
              "FLASH_FRAMES", "FLASH_WAIT", "REBOOT", "RELOAD_WITHIN", "SNAP_BLOCK",
              "SNAP_COLLECT", "SNAP_RELEASE", "RESET_IN_RECORD", "PEAK_DRAIN", "READOUT_AHEAD",
              "ADC_CLOCK", "TRIGGERS", "WAIT_READ", "NEXT_RUN", "INTERLOCK",
              "ADC_SPI", "STOP_RXC", "LED", "RUN_AGAIN", "WAIT_SENT", "PEAK_WAIT",
              "SNAP_COMPARE"}

# Frame checks of frame_rules.txt
RULE_KINDS = {"exact", "image", "flags", "silent", "recover", "snapshot", "lost"}
ADC_BITS = 0xF << FLAG_BIT["ADC0"]
SNAPSHOT = 1 << FLAG_BIT["SNAPSHOT"]
UNDEFINED_FLAGS = sum(1 << FLAG_BIT[name]
                      for name in ("ADC_SLIP", "PASS_CUT", "SRAM_RESET", "IMG_RESET"))

# SNAP_CONTROL, PEAK_CONTROL and RESET bits
SNAP_REQUEST   = 0x1
SNAP_SEND_ALL  = 0x4
PEAK_SCAN      = 0x1
FOLD_FLAGGED   = 0x2
RESET_SRAM     = 0x2


# Fields of the S registers. Gate words hold start, length, threshold and
# offset in turn.
FIELD_MASK = {
    "FIRING_PERIOD": 0xFFFF, "RECORD_LEN": 0xFFF, "START_DELAY": 0xFFF, "TRIGGER_WIDTH": 0xFF,
    "VELOCITY": 0x3FFF, "X0": 0xFFFFFF, "DX": 0xFFFFFF, "Z0": 0xFFFFFF, "DZ": 0xFFFFFF,
    "COLUMNS": 0xFF, "ROWS": 0xFF, "T0": 0xFFFF, "ELEM_X": 0xFFFFFF, "OFFSET": 0xFFF,
    "GAIN": 0xFFFF, "CURVE": 0xFFFF, "ENV_SHIFT": 0xF,
}
GATE_FIELD_MASK = (0xFF, 0xFF, 0xFFFF, 0xFF)
SIGNED_FIELDS = {"X0", "Z0", "T0", "ELEM_X", "OFFSET"}


def field_words(name, value):
    """Address, field mask and field value of every word of a setting."""
    words = []
    for address, data in named_words(name, value):
        mask = (GATE_FIELD_MASK[(address - ADDRESS["GATE"]) % 4] if name == "GATE"
                else FIELD_MASK[name])
        words.append((address, mask, data & mask))
    return words


def default_lines(names):
    """Reads of the reset value of each named setting, within its fields."""
    return [f"R {address:04X} {data:08X}"
            for name in names for address, _, data in field_words(name, RESET_VALUE[name])]


def stray_lines(values):
    """Writes of each setting with the bits outside its fields set, each
    read back as the field alone.

    A signed field gets 0x5A5A5A5A outside it, because ones there would be
    its sign extension.
    """
    lines = []
    for name, value in values.items():
        stray = 0x5A5A5A5A if name in SIGNED_FIELDS else 0xFFFFFFFF
        for address, mask, data in field_words(name, value):
            lines += [f"W {address:04X} {data | stray & ~mask & 0xFFFFFFFF:08X}",
                      f"R {address:04X} {data:08X}"]
    return lines


def full_settings(case):
    values = dict(RESET_VALUE, **HOST_DEFAULTS, FRAMES=case["frames"],
                  T0=16 * case.get("adc_latency", 16))
    values.update(case["registers"])
    values["CURVE"] = list(values["CURVE"])[:values["ROWS"]]
    return values


def write_lines(model, values):
    lines = []
    for name in [n for n in WRITE_ORDER if n in values] + sorted(set(values) - set(WRITE_ORDER)):
        model.write(name, values[name])
        lines += [f"W {address:04X} {data & 0xFFFFFFFF:08X}"
                  for address, data in named_words(name, values[name])]
    return lines


def word_line(name, value):
    return f"W {ADDRESS[name]:04X} {value & 0xFFFFFFFF:08X}"


def run_script(case):
    """Play the host script on the commit model and return the host lines."""
    model, lines, _ = play_script(case)
    return model, lines


def play_script(case, sector=None):
    """As run_script, adding the peak-hold and snapshot steps, each with the
    latest trigger that the host has waited for."""
    model = CommitModel()
    lines = []
    events = []
    running = False
    run_first = 0       # case frame of the current run's frame 0
    for step in case["script"]:
        op, args = step[0], step[1:]
        if op == "PEAK_SCAN":
            events.append((op, model.now))
            lines.append(word_line("PEAK_CONTROL", PEAK_SCAN))
        elif op == "PEAK_READ" and args == ["fold"]:
            # Asked for after the last trigger of a frame, while that frame is folded
            if model.now is None or model.now[1] != FIRINGS - 1:
                raise SystemExit("a readout during a fold follows the last trigger of a frame")
            events.append((op, (model.now[0] + 1, ENVELOPE_SETTLED_FIRING)))
            lines.append(f"PEAK_READ fold {model.now[0]}")
        elif op == "PEAK_READ" and not args:
            events.append((op, model.now))
            lines.append(op)
        elif op == "PEAK_SEND":
            events.append(("PEAK_READ", model.now))
            lines.append(" ".join([op] + args))
        elif op == "SNAP_REQUEST":
            events.append((op, model.now, model.stopped))
            if args:
                lines.append(f"WX {ADDRESS['SNAP_CONTROL']:04X} {SNAP_REQUEST:08X} {args[0]}")
            else:
                lines.append(word_line("SNAP_CONTROL", SNAP_REQUEST))
        elif op == "SNAP_HEADERS":
            generation = model.generation_for(args[0])
            events.append((op, model.now, args[0]))
            lines.append(f"SNAP_HEADERS {args[0]} {generation.number} "
                         f"{generation.settings.record_len}")
        elif op == "SRAM_RESET_FOLD":
            events.append((op, model.now))
            lines.append(word_line("RESET", RESET_SRAM))
        elif op == "FOLD_FLAGGED":
            events.append((op, model.now, bool(args[0])))
            lines.append(word_line("CONTROL", int(running) | FOLD_FLAGGED * bool(args[0])))
        elif op == "SNAP_SEND_ALL":
            lines.append(word_line("SNAP_CONTROL", SNAP_SEND_ALL))
        elif op == "SNAP_HELD":
            lines.append(" ".join([op] + [str(a) for a in args]))
        elif op == "CHECK_ADDRESSES":
            if sector is None:
                raise SystemExit("CHECK_ADDRESSES needs a flash_user record")
            valid, mac, ip = record_addresses(sector)
            record_valid = 1 << 8
            lines.append(f"R {ADDRESS['FLASH_STATUS']:04X} {record_valid * valid:08X} "
                         f"{record_valid | 1:08X}")
            lines += [f"R {ADDRESS['MAC_HI']:04X} {mac >> 32:08X}",
                      f"R {ADDRESS['MAC_LO']:04X} {mac & 0xFFFFFFFF:08X}",
                      f"R {ADDRESS['IP']:04X} {ip:08X}"]
            lines += [f"R {ADDRESS['FLASH_DATA'] + k:04X} {word:08X}"
                      for k, word in enumerate(record_words(sector))]
        elif op == "WAIT_ADC_READY":
            lines.append(op)
        elif op == "WRITE_ALL":
            lines += write_lines(model, full_settings(case))
        elif op == "WRITE":
            lines += write_lines(model, args[0])
        elif op == "READ_DEFAULTS":
            lines += default_lines(args[0])
        elif op == "STRAY_BITS":
            for name, value in args[0].items():
                model.write(name, value)
            lines += stray_lines(args[0])
        elif op == "COMMIT":
            target, expected = args
            code = model.commit(target)
            if CODE_NAME[code] != expected:
                raise SystemExit(f"commit for frame {target} gives {CODE_NAME[code]}, "
                                 f"case expects {expected}")
            # The device numbers the frames of every run from 0
            frame = target - run_first
            if frame < 0:
                raise SystemExit(f"commit for frame {target} names a frame of an earlier run")
            lines.append(f"C {frame}" if code == COMMIT_CODE["OK"] else f"CX {frame} {code}")
        elif op == "RUN":
            model.advance(0, 0)
            run_first = 0
            running = True
            lines.append(op)
        elif op == "WAIT_STOPPED":
            model.stop(args[0])
            run_first = args[0]
            lines.append(" ".join([op] + [str(a) for a in args]))
        elif op == "WAIT_FIRING":
            model.advance(*args)
            lines.append(f"WAIT_FIRING {args[0]} {args[1]}")
        elif op == "WAIT_FRAME":
            model.advance(args[0], 0)
            lines.append(f"WAIT_FRAME {args[0]}")
        elif op in HOST_STEPS:
            lines.append(" ".join([op] + [str(a) for a in args]))
        elif op == "END":
            if args[0] != case["frames"]:
                raise SystemExit("END must collect every frame of the case")
            lines.append(" ".join(["END"] + [str(a) for a in args]))
        else:
            raise SystemExit(f"unknown script step {op}")
    return model, lines, events


def flag_mask(names):
    mask = 0
    for name in names:
        if name in ("ADC0", "ADC1", "ADC2", "ADC3"):
            mask |= 1 << (FLAG_BIT["ADC0"] + int(name[3]))
        elif name in FLAG_BIT:
            mask |= 1 << FLAG_BIT[name]
        else:
            raise SystemExit(f"unknown frame flag {name}")
    return mask


def frame_rules(case):
    """Check of every frame as (kind, required flags, allowed flags, lossy)."""
    rules = [("exact", 0, 0, 0)] * case["frames"]
    for rule in case.get("rules", []):
        first, last = rule["frames"]
        if rule["kind"] not in RULE_KINDS or not 0 <= first <= last < case["frames"]:
            raise SystemExit(f"bad frame rule {rule}")
        required = flag_mask(rule.get("required", []))
        allowed = flag_mask(rule.get("allowed", [])) | required
        for frame in range(first, last + 1):
            rules[frame] = (rule["kind"], required, allowed, int(rule.get("lossy", False)))
    return rules


def adc_window(generations, latency):
    """First analog sample and count that cover the records of every frame."""
    first = min(g.settings.start_delay for g in generations) - latency
    stop = max(g.settings.start_delay + g.settings.record_len for g in generations) - latency
    for g in generations:
        s = g.settings
        if s.start_delay < latency or s.start_delay + s.record_len > s.firing_period:
            raise SystemExit("every record must lie between its own trigger and the next one")
    return first, stop - first


def user_sector(spec):
    """First page of the user sector: a record, cut or with a bit flipped."""
    mac = int(spec["mac"].replace(":", ""), 16)
    ip = int.from_bytes(bytes(int(octet) for octet in spec["ip"].split(".")), "big")
    record = bytearray(address_record(mac, ip))
    if "flip_bit" in spec:
        record[spec["flip_bit"] // 8] ^= 0x80 >> (spec["flip_bit"] % 8)
    programmed = spec.get("programmed_bytes", len(record))
    page = bytearray(b"\xff" * PAGE_BYTES)
    page[:programmed] = record[:programmed]
    return bytes(page)


def fold_deadline(now, frame):
    """Whether the fold of frame is surely over at the trigger now."""
    if now is None or now[0] <= frame:
        return False
    if now[0] == frame + 1 and now[1] < ENVELOPE_SETTLED_FIRING:
        raise SystemExit(f"a peak-hold step at frame {now[0]} firing {now[1]} races the fold "
                         f"of frame {frame}")
    return True


def frame_outcomes(frame, rule, result, silent_image):
    """Flags and image with which a frame can reach the peak hold.

    An image of None is one that the model cannot give.
    """
    kind, required, allowed, _ = rule
    if kind == "exact":
        return [(result.flags, result.amplitude)]
    if kind == "snapshot":
        return [(SNAPSHOT, None)]
    flagged = required or (allowed & ~SNAPSHOT) or 1
    outcomes = []
    if required == 0 and kind != "silent":
        outcomes.append((0, result.amplitude))
    if kind == "image":
        outcomes.append((flagged, result.amplitude))
    elif kind == "flags":
        outcomes.append((flagged, None))
    else:
        adcs = (allowed & ADC_BITS) >> FLAG_BIT["ADC0"]
        needed = (required & ADC_BITS) >> FLAG_BIT["ADC0"]
        for mask in range(1, 16):
            if mask & ~adcs or needed & ~mask:
                continue
            outcomes.append((flagged, silent_image(frame, mask)))
        if allowed & UNDEFINED_FLAGS:
            outcomes.append((flagged, None))
    return outcomes


def play_peak_hold(events, rules, results, silent_image, frames):
    """Peak-hold readouts of the script, each as a pair of lists of UDP
    payloads.

    Every outcome that a frame's rule allows is followed, and a readout
    must be the same whichever of them the device took. A fold that an sram
    reset cuts leaves each pixel with its earlier maximum or with the
    maximum with that frame, so two holds are kept, the first as if the fold
    reached no pixel and the second as if it reached them all, and every
    word of a readout may take either value.
    """
    branches = [((PeakHold(), PeakHold()), False, False)]   # holds, fold flagged, undefined
    folded = 0
    readouts = []

    def state(branch):
        holds, fold_flagged, undefined = branch
        return tuple((hold.values.tobytes(), hold.first_pending, hold.counts(), hold.valid,
                      hold.generation, hold.columns, hold.rows) for hold in holds) \
            + (fold_flagged, undefined)

    def fold_until(now, stop):
        nonlocal branches, folded
        while folded < min(frames, stop) and fold_deadline(now, folded):
            if rules[folded][0] == "lost":
                folded += 1
                continue
            grown = {}
            for holds, fold_flagged, undefined in branches:
                for flags, image in frame_outcomes(folded, rules[folded], results[folded],
                                                   silent_image):
                    after = copy.deepcopy(holds)
                    if PeakHold.folded(flags, fold_flagged):
                        if image is None:
                            undefined = True
                        else:
                            for hold in after:
                                hold.fold(image, flags, fold_flagged, results[folded].generation)
                    branch = (after, fold_flagged, undefined)
                    grown[state(branch)] = branch
            branches = list(grown.values())
            folded += 1

    for event in events:
        op, now = event[0], event[1]
        if op == "SRAM_RESET_FOLD":
            # The fold of the frame before runs in firings 0 and 1
            if now is None or now[1] >= ENVELOPE_SETTLED_FIRING or now[0] < 1:
                raise SystemExit("an sram reset during a fold must follow the trigger of "
                                 f"firing 0 or 1 of a frame after the first, not {now}")
            cut = now[0] - 1
            fold_until(now, cut)
            if folded != cut:
                raise SystemExit(f"the fold cut by the sram reset is not that of frame {cut}")
            for (kept, reached), _, _ in branches:
                kept.abandon()
                reached.abandon(reached=results[cut].amplitude)
            folded = cut + 1
            continue

        fold_until(now, frames)
        if op == "PEAK_SCAN":
            for holds, _, _ in branches:
                for hold in holds:
                    hold.scan_start()
            branches = [(holds, fold_flagged, False) for holds, fold_flagged, _ in branches]
        elif op == "FOLD_FLAGGED":
            branches = [(holds, event[2], undefined) for holds, _, undefined in branches]
        elif op == "PEAK_READ":
            if any(undefined for _, _, undefined in branches):
                raise SystemExit("a peak-hold readout holds a frame image the model cannot give")
            payloads = {tuple(tuple(peak_packets(hold)) for hold in holds)
                        for holds, _, _ in branches}
            if len(payloads) != 1:
                raise SystemExit("a peak-hold readout depends on frame outcomes the rules leave open")
            kept, reached = payloads.pop()
            if any(a[:24] != b[:24] for a, b in zip(kept, reached)):
                raise SystemExit("a cut fold changes the header of a peak-hold readout")
            readouts.append((list(kept), list(reached)))
    return readouts


def snapshot_frame(events, frames):
    """Frame taken by the single snapshot request of the script, or None."""
    requests = [event[1:] for event in events if event[0] == "SNAP_REQUEST"]
    if not requests:
        return None
    if len(requests) > 1:
        raise SystemExit("a case takes at most one snapshot")
    now, *stopped = requests[0]
    stopped = bool(stopped and stopped[0])

    # Between runs, the next run's first frame is the next one fired
    if now is not None and not stopped and now[1] >= FIRINGS - 2:
        raise SystemExit(f"a snapshot request in firing {now[1]} races the frame boundary")
    frame = 0 if now is None else now[0] if stopped else now[0] + 1
    if frame >= frames:
        raise SystemExit("the snapshot frame lies beyond the frames of the case")
    return frame


def generate_flash_only(case, out, source, sector):
    """A case that fires nothing: start-up, flash port and reload."""
    model, host_lines, events = play_script(case, sector)
    if events:
        raise SystemExit("a case without frames takes no peak-hold or snapshot step")
    settings = model.generations[0].settings
    meta = {"frames": 0, "firings": FIRINGS, "channels": CHANNELS, "columns": settings.columns,
            "rows": settings.rows, "record_len": settings.record_len,
            "start_delay": settings.start_delay, "window_start": 0, "window_len": 0,
            "adc_latency": case.get("adc_latency", 16), "seed": case["seed"]}
    if "adc_absent" in case:
        meta["adc_absent"] = case["adc_absent"]
    write_flash(out, meta, sector)
    (out / "meta.txt").write_text("".join(f"{key} {value}\n" for key, value in meta.items()))
    (out / "adc.hex").write_text(f"// generated by model/gen_case.py from {source}\n")
    (out / "host.txt").write_text("\n".join(host_lines) + "\n")
    for name in ("expected_image.hex", "expected_flags.txt", "expected_gates.hex"):
        (out / name).write_text("")
    print(f"{out}: no frames, device addresses {meta.get('device_mac', 'default')}")
    return []


def write_flash(out, meta, sector):
    if sector is None:
        return
    valid, mac, ip = record_addresses(sector)
    meta["device_mac"] = mac
    meta["device_ip"] = ip
    (out / "flash_user.hex").write_text("".join(f"{byte:02X}\n" for byte in sector))


def write_partial_sums(out, generations, raw_records):
    """22-bit partial sum of every firing and pixel, frame by frame."""
    lines = []
    for frame, generation in enumerate(generations):
        settings = generation.settings
        records = condition(raw_records(frame), settings.offset, settings.gain)
        delays = generation.frame_delays()
        for firing in range(FIRINGS):
            partial = firing_sum(records[firing], delays, firing, settings,
                                 generation.geometry.phases)
            lines += [f"{value & 0xFFFFFF:06X}\n" for value in partial.ravel()]
    (out / "expected_partial.hex").write_text("".join(lines))


def write_rates(out, rates):
    """Rate figures with their specification value, bounds and source."""
    def text(value):
        return "-" if value is None else str(value)

    lines = []
    for rate in rates:
        if rate.get("low") is not None and rate.get("high") is not None and rate["low"] > rate["high"]:
            raise SystemExit(f"rate {rate['figure']} has its bounds the wrong way round")
        lines.append(f"{rate['figure']:<26} {text(rate.get('value')):>10} {text(rate.get('low')):>10} "
                     f"{text(rate.get('high')):>10}  # {rate['source']}\n")
    (out / "rates.txt").write_text("".join(lines))


def generate(case_path, out_dir):
    case = json.loads(Path(case_path).read_text())
    frames, latency, seed = case["frames"], case.get("adc_latency", 16), case["seed"]
    sector = user_sector(case["flash_user"]) if "flash_user" in case else None
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    try:
        source = Path(case_path).resolve().relative_to(REPOSITORY)
    except ValueError:
        source = Path(case_path).name
    if frames == 0:
        return generate_flash_only(case, out, source, sector)

    model, host_lines, events = play_script(case, sector)
    generations = [model.generation_for(frame) for frame in range(frames)]
    if len({(g.settings.columns, g.settings.rows) for g in generations}) != 1:
        raise SystemExit("COLUMNS and ROWS must not change within a case")
    window_start, window_len = adc_window(generations, latency)

    # Analog echoes and ADC words
    first = generations[0].settings
    element_x = np.array(first.elem_x) / 1000.0
    reflectors = [(r["x_mm"], r["z_mm"], r["amplitude_lsb"]) for r in case.get("reflectors", [])]
    wall = case.get("back_wall")
    back_wall = (wall["z_mm"], wall["amplitude_lsb"]) if wall else None
    signal = echoes(element_x, window_start + np.arange(window_len), case["velocity_m_s"],
                    case["frequency_hz"], case["bandwidth"], reflectors, back_wall)
    rng = np.random.default_rng(seed)
    data_frames = case.get("data_frames", frames)
    adc = np.stack([digitize(signal, case["noise_rms_lsb"], rng) for _ in range(data_frames)])

    # The snapshot frame is copied, not imaged. A frame named by SNAP_HEADERS
    # is a snapshot frame whose blocks are checked without their samples.
    rules = frame_rules(case)
    snap = snapshot_frame(events, frames)
    unsampled = {event[2] for event in events if event[0] == "SNAP_HEADERS"}
    if snap in unsampled or not all(0 <= frame < frames for frame in unsampled):
        raise SystemExit("SNAP_HEADERS names the snapshot frame or a frame beyond the case")
    for frame, (kind, *_) in enumerate(rules):
        if kind == "snapshot" and frame != snap and frame not in unsampled:
            raise SystemExit(f"a snapshot rule covers frame {frame}, which is not the snapshot frame")
    for frame in unsampled | ({snap} - {None}):
        kind, required, allowed, _ = rules[frame]
        if kind not in ("exact", "snapshot"):
            raise SystemExit(f"a frame rule covers the snapshot frame {frame}")
        if kind == "exact":
            required = allowed = 0
        rules[frame] = ("snapshot", required | SNAPSHOT, allowed | SNAPSHOT, 0)

    # A firing whose trigger the interlock held low has no echo, and the
    # testbench ADC gives zeros in its records
    held = {(frame, firing) for frame, firing in case.get("held_firings", [])}

    def raw_records(frame):
        records = extract_records(adc[frame % data_frames], window_start,
                                  generations[frame].settings, latency)
        for held_frame, firing in held:
            if held_frame == frame:
                records[firing] = 0
        return records

    # Expected outputs, and for frames whose ADCs may be silent the image of
    # every set of silent ADCs that the frame's rule allows
    silent_cache = {}

    def silent_result(frame, mask):
        if (frame, mask) not in silent_cache:
            silent = np.zeros((FIRINGS, CHANNELS), dtype=bool)
            for n in range(4):
                if mask >> n & 1:
                    silent[:, 8 * n:8 * n + 8] = True
            silent_cache[frame, mask] = image_frame(generations[frame], raw_records(frame), frame,
                                                    silent=silent)
        return silent_cache[frame, mask]

    results = []
    silent_results = []
    for frame, generation in enumerate(generations):
        results.append(image_frame(generation, raw_records(frame), frame,
                                   flags=SNAPSHOT if frame == snap else 0))
        kind, _, allowed, _ = rules[frame]
        if kind not in ("silent", "recover"):
            continue
        adcs = (allowed & ADC_BITS) >> FLAG_BIT["ADC0"]
        for mask in range(1, 16):
            if mask & ~adcs:
                continue
            silent_results.append((frame, mask, silent_result(frame, mask)))

    readouts = play_peak_hold(events, rules, results,
                              lambda frame, mask: silent_result(frame, mask).amplitude, frames)

    # Case files
    meta = {
        "frames": frames, "firings": FIRINGS, "channels": CHANNELS,
        "columns": first.columns, "rows": first.rows, "record_len": first.record_len,
        "start_delay": first.start_delay, "window_start": window_start,
        "window_len": window_len, "adc_latency": latency, "seed": seed,
    }
    if data_frames != frames:
        meta["data_frames"] = data_frames
    for key in ("timeout_us", "wall_s", "adc_absent"):
        if key in case:
            meta[key] = case[key]
    write_flash(out, meta, sector)

    if snap is not None:
        settings = generations[snap].settings
        records = condition(raw_records(snap), settings.offset, settings.gain)
        blocks = snapshot_blocks(records, snap, generations[snap].number, SNAPSHOT)
        meta.update(snapshot_frame=snap, snapshot_generation=generations[snap].number,
                    snapshot_flags=rules[snap][1], snapshot_record_len=settings.record_len,
                    snapshot_blocks=len(blocks))
        (out / "expected_snapshot.hex").write_text(
            "".join(f"{sample & 0xFFFF:04X}\n" for sample in records.ravel()))
        print(f"snapshot of frame {snap}: {len(blocks)} blocks of up to {BLOCK_SAMPLES} samples")
    def readout_lines(packets):
        return (f"{len(packets):04X}\n{len(packets[0]) // 2:04X}\n"
                + "".join(f"{word:04X}\n" for packet in packets
                          for word in np.frombuffer(packet, dtype=">u2")))

    if readouts:
        (out / "expected_peak.hex").write_text(
            "".join(readout_lines(kept) for kept, _ in readouts))
    if any(kept != reached for kept, reached in readouts):
        (out / "expected_peak_cut.hex").write_text(
            "".join(readout_lines(reached) for _, reached in readouts))

    (out / "meta.txt").write_text("".join(f"{key} {value}\n" for key, value in meta.items()))

    digits = np.array([f"{code:03X}\n" for code in range(4096)])
    (out / "adc.hex").write_text(f"// generated by model/gen_case.py from {source}\n"
                                 + "".join(digits[adc.ravel() & 0xFFF]))
    (out / "host.txt").write_text("\n".join(host_lines) + "\n")
    (out / "expected_image.hex").write_text(
        "".join(f"{a:04X}\n" for r in results for a in r.amplitude.ravel()))
    (out / "expected_flags.txt").write_text("".join(f"{r.flags:04X}\n" for r in results))
    (out / "expected_gates.hex").write_text("".join(
        f"{peak:04X}{row:04X}\n" for r in results
        for peak, row in zip(r.gate_peak.ravel(), r.gate_row.ravel())))

    if "rules" in case or snap is not None:
        (out / "frame_rules.txt").write_text("".join(
            f"{kind} {required:04X} {allowed:04X} {lossy}\n"
            for kind, required, allowed, lossy in rules))
    if "rates" in case:
        write_rates(out, case["rates"])
    if case.get("partial_sums"):
        write_partial_sums(out, generations, raw_records)
    if silent_results:
        (out / "expected_silent.hex").write_text("".join(
            f"{frame:04X}\n{mask:04X}\n"
            + "".join(f"{a:04X}\n" for a in r.amplitude.ravel())
            + "".join(f"{peak:04X}{row:04X}\n"
                      for peak, row in zip(r.gate_peak.ravel(), r.gate_row.ravel()))
            for frame, mask, r in silent_results))

    clipped = np.count_nonzero((adc == -2048) | (adc == 2047))
    for r in results:
        print(f"frame {r.frame}: generation {r.generation}, flags {r.flags:04X}, "
              f"peak sum {np.abs(r.frame_sum).max()}, peak I {np.abs(r.in_phase).max()}, "
              f"peak A {r.amplitude.max()}, gates {r.gate_peak.max(axis=0).tolist()}")
    for index, (kept, reached) in enumerate(readouts):
        differ = sum(np.count_nonzero(np.frombuffer(a, dtype=">u2") != np.frombuffer(b, dtype=">u2"))
                     for a, b in zip(kept, reached))
        print(f"peak-hold readout {index}: {len(kept)} packets"
              + (f", {differ} words that a cut fold may change" if differ else ""))
    print(f"{out}: {adc.size} ADC samples, {clipped} at full scale, window {window_start} + {window_len}")
    return results


def main(argv):
    if len(argv) != 3:
        raise SystemExit("usage: gen_case.py CASE.json OUTDIR")
    generate(argv[1], argv[2])


if __name__ == "__main__":
    main(sys.argv)
