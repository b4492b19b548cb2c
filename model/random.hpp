// Seeded generator shared by stimulus and rate runs
#pragma once

#include <cstdint>

// We keep to integer arithmetic so that a seed gives the same vectors on
// every compiler and library version.
class Random {
public:
    explicit Random(uint64_t seed) : state_(seed) {}

    uint64_t next()
    {
        state_ += 0x9E3779B97F4A7C15ull;
        uint64_t z = state_;
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }

    // Uniform in [low, high]
    int uniform(int low, int high)
    {
        uint64_t span = static_cast<uint64_t>(high - low) + 1;
        uint64_t pick = ((next() >> 32) * span) >> 32;
        return low + static_cast<int>(pick);
    }

    // Probability in units of 2^-32
    bool chance(uint32_t probability) { return (next() >> 32) < probability; }

    // Number of successes before the first failure
    int geometric(uint32_t continue_probability, int limit)
    {
        int count = 0;
        while (count < limit && chance(continue_probability))
            ++count;
        return count;
    }

    // Binomial over a fixed number of trials, close to Poisson for small means
    int binomial(int trials, uint32_t probability)
    {
        int count = 0;
        for (int i = 0; i < trials; ++i)
            count += chance(probability) ? 1 : 0;
        return count;
    }

private:
    uint64_t state_;
};

// Probability given as a fraction, converted once to units of 2^-32
inline uint32_t probability(double fraction)
{
    if (fraction <= 0.0)
        return 0;
    if (fraction >= 1.0)
        return 0xFFFFFFFFu;
    return static_cast<uint32_t>(fraction * 4294967296.0);
}
