#include "core.hpp"

#include <stdexcept>

bool variant_by_name(const std::string &name, Variant &variant)
{
    if (name == "barrel")
        variant = {name, 8, 32, false};
    else if (name == "forward")
        variant = {name, 16, 16, true};
    else if (name == "barrel35")
        variant = {name, 8, 35, false};
    else
        return false;
    return true;
}

bool variant_supported(int candidates, int map_slots, std::string &reason)
{
    if (candidates < 1 || candidates > position_count) {
        reason = "K must be 1 to 16";
        return false;
    }
    if (map_slots < cycles_per_crossing || map_slots > max_map_slots) {
        reason = "S must be 12 to 35";
        return false;
    }
    if (candidates * map_slots > lookups_per_crossing) {
        reason = "K x S must not exceed 288";
        return false;
    }
    return true;
}

LinearizationTables::LinearizationTables() : values_(tower_count * 256)
{
    for (int channel = 0; channel < tower_count; ++channel)
        for (int code = 0; code < 256; ++code)
            set(channel, code, code);
}

bool LinearizationTables::is_identity(int channel) const
{
    for (int code = 0; code < 256; ++code)
        if (lookup(channel, code) != code)
            return false;
    return true;
}

GatherMap::GatherMap(int map_slots) : map_slots_(map_slots), entries_(window_count * map_slots, 0) {}

uint8_t GatherMap::lane_store(int lane, int address) const
{
    int window = address / cycles_per_crossing;
    int cycle = address % cycles_per_crossing;
    return entry(window, (cycles_per_crossing * lane + cycle) % map_slots_);
}

LaneSlot lookup_lane(int lookup)
{
    return {lookup / cycles_per_crossing, lookup % cycles_per_crossing};
}

WindowSums window_sums(const std::array<int, tower_count> &linear)
{
    WindowSums sums;

    for (int i = 0; i < window_rows; ++i) {
        for (int j = 0; j < window_rows; ++j) {
            int energy = 0;
            for (int u = 0; u < 4; ++u)
                for (int v = 0; v < 4; ++v)
                    energy += linear[(i + u) * tower_columns + j + v];

            int centre = 0;
            for (int u = 1; u < 3; ++u)
                for (int v = 1; v < 3; ++v)
                    centre += linear[(i + u) * tower_columns + j + v];

            sums.energy[i * window_rows + j] = energy;
            sums.centre[i * window_rows + j] = centre;
        }
    }
    return sums;
}

bool window_beats(const WindowSums &sums, int window, int other)
{
    if (sums.centre[window] != sums.centre[other])
        return sums.centre[window] > sums.centre[other];
    return window < other;
}

CoreResult run_core(const Variant &variant, const Thresholds &thresholds, const LinearizationTables &tables,
                    const GatherMap &map, const CrossingData &crossing)
{
    CoreResult result;

    // Linearization and window sums
    std::array<int, tower_count> linear{};
    for (int channel = 0; channel < tower_count; ++channel)
        linear[channel] = tables.lookup(channel, crossing.towers[channel]);
    WindowSums sums = window_sums(linear);

    // Local maxima
    std::array<bool, window_count> maximum{};
    for (int i = 0; i < window_rows; ++i) {
        for (int j = 0; j < window_rows; ++j) {
            int window = i * window_rows + j;
            bool beats_all = sums.energy[window] >= thresholds.cluster && sums.centre[window] > 0;
            for (int di = -1; di <= 1 && beats_all; ++di) {
                for (int dj = -1; dj <= 1; ++dj) {
                    int ni = i + di;
                    int nj = j + dj;
                    if ((di == 0 && dj == 0) || ni < 0 || nj < 0 || ni >= window_rows || nj >= window_rows)
                        continue;
                    if (!window_beats(sums, window, ni * window_rows + nj)) {
                        beats_all = false;
                        break;
                    }
                }
            }
            maximum[window] = beats_all;
        }
    }

    // Candidate slots
    std::array<Candidate, slot_count> slots{};
    for (int bi = 0; bi < slot_rows; ++bi) {
        for (int bj = 0; bj < slot_rows; ++bj) {
            Candidate &slot = slots[bi * slot_rows + bj];
            for (int i = 2 * bi; i <= 2 * bi + 1 && i < window_rows; ++i) {
                for (int j = 2 * bj; j <= 2 * bj + 1 && j < window_rows; ++j) {
                    int window = i * window_rows + j;
                    if (!maximum[window])
                        continue;
                    if (slot.valid)
                        throw std::logic_error("two maxima in one candidate slot");
                    slot.valid = true;
                    slot.window = window;
                    slot.energy = sums.energy[window];
                }
            }
        }
    }

    // Rank sort
    for (int q = 0; q < slot_count; ++q) {
        if (!slots[q].valid)
            continue;
        int rank = 0;
        for (int t = 0; t < slot_count; ++t) {
            if (!slots[t].valid || t == q)
                continue;
            if (slots[t].energy > slots[q].energy || (slots[t].energy == slots[q].energy && t < q))
                ++rank;
        }
        if (rank < variant.candidates) {
            result.positions[rank] = slots[q];
            ++result.valid_count;
        }
    }

    // Ring flags
    for (int r = 0; r + 1 < tile_rows; ++r) {
        for (int c = 0; c + 1 < tile_columns; ++c) {
            int top = r * tile_columns + c;
            int bottom = top + tile_columns;
            int sum = crossing.tiles[top] + crossing.tiles[top + 1] + crossing.tiles[bottom] + crossing.tiles[bottom + 1];
            if (sum >= thresholds.ring_block) {
                result.ring_flags[top] = true;
                result.ring_flags[top + 1] = true;
                result.ring_flags[bottom] = true;
                result.ring_flags[bottom + 1] = true;
            }
        }
    }

    // Gather through the lane map stores
    int lookups = variant.candidates * variant.map_slots;
    for (int lookup = 0; lookup < lookups; ++lookup) {
        Candidate &candidate = result.positions[lookup / variant.map_slots];
        if (!candidate.valid)
            continue;
        LaneSlot place = lookup_lane(lookup);
        uint8_t entry = map.lane_store(place.lane, cycles_per_crossing * candidate.window + place.cycle);
        int tile = entry & 0x7F;
        if (!(entry & 0x80) || tile >= tile_count)
            continue;
        candidate.hit += crossing.tiles[tile];
        candidate.ring += result.ring_flags[tile] ? 1 : 0;
    }

    // Coincidence and electron count
    int electrons = 0;
    for (Candidate &candidate : result.positions) {
        candidate.electron = candidate.valid && candidate.energy >= thresholds.electron &&
                             candidate.hit >= thresholds.hit && candidate.ring >= thresholds.ring_count;
        electrons += candidate.electron ? 1 : 0;
    }
    int limit = variant.two_electron ? 3 : 1;
    result.electron_count = electrons < limit ? electrons : limit;

    return result;
}
