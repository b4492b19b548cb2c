#include "events.hpp"

#include <algorithm>
#include <cstdlib>
#include <vector>

Detector make_detector(Random &random, const GeneratorSettings &settings)
{
    Detector detector;
    uint32_t calibrated = probability(settings.calibrated_fraction);

    for (int channel = 0; channel < tower_count; ++channel) {
        if (!random.chance(calibrated)) {
            detector.gain_numerator[channel] = gain_denominator;
            continue;
        }

        int pedestal = random.uniform(1, settings.pedestal_max);
        int numerator = random.uniform(settings.gain_numerator_min, settings.gain_numerator_max);
        detector.pedestal[channel] = pedestal;
        detector.gain_numerator[channel] = numerator;
        ++detector.calibrated_channels;

        for (int code = 0; code < 256; ++code) {
            int value = (code - pedestal) * numerator / gain_denominator;
            detector.tables.set(channel, code, std::clamp(value, 0, 511));
        }
    }
    return detector;
}

GatherMap make_projection_map(int map_slots)
{
    GatherMap map(map_slots);

    // Distances are in twelfths of a tile. The patch spans 12 tower rows over
    // 10 tile rows, so a tower row is 10 of these units and a column is 12.
    for (int i = 0; i < window_rows; ++i) {
        for (int j = 0; j < window_rows; ++j) {
            int centre_row = 10 * (i + 2);
            int centre_column = 12 * (j + 2);

            std::array<std::pair<int, int>, tile_count> order;
            for (int tile = 0; tile < tile_count; ++tile) {
                int dr = 12 * (tile / tile_columns) + 6 - centre_row;
                int dc = 12 * (tile % tile_columns) + 6 - centre_column;
                order[tile] = {dr * dr + dc * dc, tile};
            }
            std::sort(order.begin(), order.end());

            for (int slot = 0; slot < map_slots; ++slot)
                map.set(i * window_rows + j, slot, static_cast<uint8_t>(0x80 | order[slot].second));
        }
    }
    return map;
}

void add_background(Deposit &deposit, Random &random, const GeneratorSettings &settings, bool with_hadrons)
{
    uint32_t tower_hit = probability(settings.tower_occupancy);
    uint32_t noise_continue = probability(1.0 - 1.0 / settings.tower_noise_mean);
    for (int &energy : deposit.energy)
        if (random.chance(tower_hit))
            energy += 1 + random.geometric(noise_continue, 200);

    uint32_t tile_hit = probability(settings.tile_occupancy);
    uint32_t extra_hit = probability(settings.tile_extra_hit);
    for (int &hits : deposit.hits)
        if (random.chance(tile_hit))
            hits += 1 + random.geometric(extra_hit, 14);

    if (!with_hadrons)
        return;
    int hadrons = random.binomial(8, probability(settings.hadrons_per_crossing / 8.0));
    for (int i = 0; i < hadrons; ++i)
        add_hadron(deposit, random, settings);
}

// Share a remainder over neighbours by random weights, leftover to the centre
static void spread(std::array<int, tower_count> &energy, Random &random, int row, int column, int radius,
                   int remainder, int skip_row, int skip_column)
{
    std::vector<std::pair<int, int>> shares;
    int total_weight = 0;
    for (int dr = -radius; dr <= radius; ++dr) {
        for (int dc = -radius; dc <= radius; ++dc) {
            int r = row + dr;
            int c = column + dc;
            if ((dr == 0 && dc == 0) || (r == skip_row && c == skip_column))
                continue;
            int weight = random.uniform(0, 3);
            total_weight += weight;
            if (r >= 0 && c >= 0 && r < tower_rows && c < tower_columns)
                shares.push_back({r * tower_columns + c, weight});
            else
                shares.push_back({-1, weight});
        }
    }

    int given = 0;
    for (auto &[channel, weight] : shares) {
        int part = total_weight == 0 ? 0 : remainder * weight / total_weight;
        given += part;
        if (channel >= 0)
            energy[channel] += part;
    }
    energy[row * tower_columns + column] += remainder - given;
}

void add_hadron(Deposit &deposit, Random &random, const GeneratorSettings &settings)
{
    int energy = random.uniform(settings.hadron_energy_min, settings.hadron_energy_max);
    int row = random.uniform(0, tower_rows - 1);
    int column = random.uniform(0, tower_columns - 1);

    int centre = energy * random.uniform(20, 35) / 100;
    deposit.energy[row * tower_columns + column] += centre;
    spread(deposit.energy, random, row, column, 2, energy - centre, -1, -1);
}

GeneratedElectron add_electron(Deposit &deposit, Random &random, const GeneratorSettings &settings,
                               const GatherMap &map, int row, int column)
{
    GeneratedElectron electron;
    electron.row = row;
    electron.column = column;
    electron.energy = random.uniform(settings.electron_energy_min, settings.electron_energy_max);

    // Compact shower, most of it in the hit tower and one neighbour
    std::array<int, tower_count> shower{};
    static const int step_row[4] = {-1, 1, 0, 0};
    static const int step_column[4] = {0, 0, -1, 1};
    int side = random.uniform(0, 3);
    int partner_row = row + step_row[side];
    int partner_column = column + step_column[side];
    int centre = electron.energy * random.uniform(55, 80) / 100;
    int partner = electron.energy * random.uniform(8, 25) / 100;
    shower[row * tower_columns + column] += centre;
    shower[partner_row * tower_columns + partner_column] += partner;
    spread(shower, random, row, column, 1, electron.energy - centre - partner, partner_row, partner_column);

    // Window whose centre block the shower lands in
    WindowSums sums = window_sums(shower);
    electron.window = -1;
    for (int i = row - 2; i <= row - 1; ++i) {
        for (int j = column - 2; j <= column - 1; ++j) {
            if (i < 0 || j < 0 || i >= window_rows || j >= window_rows)
                continue;
            int window = i * window_rows + j;
            if (electron.window < 0 || window_beats(sums, window, electron.window))
                electron.window = window;
        }
    }

    for (int channel = 0; channel < tower_count; ++channel)
        deposit.energy[channel] += shower[channel];

    // Cherenkov hits on the tiles the map lists for that window
    uint32_t tile_fraction = probability(settings.cherenkov_tile_fraction);
    for (int slot = 0; slot < map.map_slots(); ++slot) {
        uint8_t entry = map.entry(electron.window, slot);
        int tile = entry & 0x7F;
        if (!(entry & 0x80) || tile >= tile_count)
            continue;
        if (random.chance(tile_fraction))
            deposit.hits[tile] += random.uniform(1, settings.cherenkov_hits_max);
    }
    return electron;
}

GeneratedElectron add_electron_anywhere(Deposit &deposit, Random &random, const GeneratorSettings &settings,
                                        const GatherMap &map)
{
    int row = random.uniform(1, tower_rows - 2);
    int column = random.uniform(1, tower_columns - 2);
    return add_electron(deposit, random, settings, map, row, column);
}

std::array<GeneratedElectron, 2> add_electron_pair(Deposit &deposit, Random &random,
                                                   const GeneratorSettings &settings, const GatherMap &map)
{
    int first_row = random.uniform(1, tower_rows - 2);
    int first_column = random.uniform(1, tower_columns - 2);
    int second_row, second_column;
    do {
        second_row = random.uniform(1, tower_rows - 2);
        second_column = random.uniform(1, tower_columns - 2);
    } while (std::max(std::abs(second_row - first_row), std::abs(second_column - first_column)) < 4);

    GeneratedElectron first = add_electron(deposit, random, settings, map, first_row, first_column);
    GeneratedElectron second = add_electron(deposit, random, settings, map, second_row, second_column);
    return {first, second};
}

CrossingData digitize(const Deposit &deposit, const Detector &detector)
{
    CrossingData crossing;

    // Smallest code whose linearized value reaches the deposit, then the 8-bit range
    for (int channel = 0; channel < tower_count; ++channel) {
        int energy = deposit.energy[channel];
        int numerator = detector.gain_numerator[channel];
        int code = detector.pedestal[channel];
        if (energy > 0)
            code += (energy * gain_denominator + numerator - 1) / numerator;
        crossing.towers[channel] = static_cast<uint8_t>(std::min(code, 255));
    }

    for (int tile = 0; tile < tile_count; ++tile)
        crossing.tiles[tile] = static_cast<uint8_t>(std::min(deposit.hits[tile], 15));
    return crossing;
}

std::array<uint64_t, link_count> link_payloads(const CrossingData &crossing)
{
    std::array<uint64_t, link_count> payloads{};

    // Tower links, six towers of one half row each
    for (int link = 0; link < 24; ++link) {
        int base = (link / 2) * tower_columns + 6 * (link % 2);
        for (int i = 0; i < 6; ++i)
            payloads[link] |= static_cast<uint64_t>(crossing.towers[base + i]) << (8 * i);
    }

    // Tile links, two tiles per byte
    for (int row = 0; row < tile_rows; ++row) {
        for (int i = 0; i < 6; ++i) {
            int tile = row * tile_columns + 2 * i;
            uint64_t byte = crossing.tiles[tile] | crossing.tiles[tile + 1] << 4;
            payloads[24 + row] |= byte << (8 * i);
        }
    }
    return payloads;
}
