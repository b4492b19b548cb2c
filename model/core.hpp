// Bit-exact processing core
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

constexpr int tower_rows = 12;
constexpr int tower_columns = 12;
constexpr int tower_count = tower_rows * tower_columns;
constexpr int tile_rows = 10;
constexpr int tile_columns = 12;
constexpr int tile_count = tile_rows * tile_columns;
constexpr int window_rows = 9;
constexpr int window_count = window_rows * window_rows;
constexpr int slot_rows = 5;
constexpr int slot_count = slot_rows * slot_rows;
constexpr int position_count = 16;
constexpr int lane_count = 24;
constexpr int cycles_per_crossing = 12;
constexpr int lookups_per_crossing = lane_count * cycles_per_crossing;
constexpr int max_map_slots = 35;
constexpr int map_slot_space = 64;
constexpr int core_latency = 72;

struct Variant {
    std::string name;
    int candidates = 8;
    int map_slots = 32;
    bool two_electron = false;
};

bool variant_by_name(const std::string &name, Variant &variant);
bool variant_supported(int candidates, int map_slots, std::string &reason);

struct Thresholds {
    int cluster = 64;
    int electron = 128;
    int hit = 8;
    int ring_count = 2;
    int ring_block = 6;
};

class LinearizationTables {
public:
    LinearizationTables();

    int lookup(int channel, int code) const { return values_[channel * 256 + code]; }
    void set(int channel, int code, int value) { values_[channel * 256 + code] = static_cast<uint16_t>(value); }
    bool is_identity(int channel) const;

private:
    std::vector<uint16_t> values_;
};

// Entries use the host word layout: valid in bit 7, tile in 6:0
class GatherMap {
public:
    explicit GatherMap(int map_slots);

    int map_slots() const { return map_slots_; }
    uint8_t entry(int window, int slot) const { return entries_[window * map_slots_ + slot]; }
    void set(int window, int slot, uint8_t value) { entries_[window * map_slots_ + slot] = value; }

    uint8_t lane_store(int lane, int address) const;

private:
    int map_slots_;
    std::vector<uint8_t> entries_;
};

struct LaneSlot {
    int lane;
    int cycle;
};

LaneSlot lookup_lane(int lookup);

struct CrossingData {
    std::array<uint8_t, tower_count> towers{};
    std::array<uint8_t, tile_count> tiles{};
};

struct Candidate {
    bool valid = false;
    bool electron = false;
    int window = 0;
    int energy = 0;
    int hit = 0;
    int ring = 0;
};

struct CoreResult {
    std::array<Candidate, position_count> positions{};
    std::array<bool, tile_count> ring_flags{};
    int valid_count = 0;
    int electron_count = 0;
};

CoreResult run_core(const Variant &variant, const Thresholds &thresholds, const LinearizationTables &tables,
                    const GatherMap &map, const CrossingData &crossing);

// Window sums of the linearized towers, also used by the generator
struct WindowSums {
    std::array<int, window_count> energy{};
    std::array<int, window_count> centre{};
};

WindowSums window_sums(const std::array<int, tower_count> &linear);
bool window_beats(const WindowSums &sums, int window, int other);
