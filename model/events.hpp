// Generated detector, map and crossings for vectors and rate runs
#pragma once

#include <array>
#include <cstdint>

#include "core.hpp"
#include "random.hpp"

constexpr int link_count = 34;
constexpr int gain_denominator = 16;

struct GeneratorSettings {
    double calibrated_fraction = 0.25;
    int pedestal_max = 10;
    int gain_numerator_min = 16;
    int gain_numerator_max = 32;

    double tower_occupancy = 0.30;
    int tower_noise_mean = 3;
    double tile_occupancy = 0.08;
    double tile_extra_hit = 0.25;
    double hadrons_per_crossing = 0.5;

    int electron_energy_min = 40;
    int electron_energy_max = 400;
    double cherenkov_tile_fraction = 0.5;
    int cherenkov_hits_max = 4;

    int hadron_energy_min = 30;
    int hadron_energy_max = 300;
};

struct Detector {
    LinearizationTables tables;
    std::array<int, tower_count> pedestal{};
    std::array<int, tower_count> gain_numerator{};
    int calibrated_channels = 0;
};

// Energy in linearized units and tile hits before digitization
struct Deposit {
    std::array<int, tower_count> energy{};
    std::array<int, tile_count> hits{};
};

struct GeneratedElectron {
    int row = 0;
    int column = 0;
    int energy = 0;
    int window = 0;
};

Detector make_detector(Random &random, const GeneratorSettings &settings);
GatherMap make_projection_map(int map_slots);

void add_background(Deposit &deposit, Random &random, const GeneratorSettings &settings, bool with_hadrons);
void add_hadron(Deposit &deposit, Random &random, const GeneratorSettings &settings);
GeneratedElectron add_electron(Deposit &deposit, Random &random, const GeneratorSettings &settings,
                               const GatherMap &map, int row, int column);
GeneratedElectron add_electron_anywhere(Deposit &deposit, Random &random, const GeneratorSettings &settings,
                                        const GatherMap &map);
std::array<GeneratedElectron, 2> add_electron_pair(Deposit &deposit, Random &random,
                                                   const GeneratorSettings &settings, const GatherMap &map);

CrossingData digitize(const Deposit &deposit, const Detector &detector);
std::array<uint64_t, link_count> link_payloads(const CrossingData &crossing);
