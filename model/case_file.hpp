// Hand-worked case files for the check command
#pragma once

#include <ostream>
#include <string>
#include <vector>

struct CheckTally {
    int passed = 0;
    int failed = 0;
    int errors = 0;
};

void check_case_file(const std::string &path, std::ostream &out, std::ostream &err, CheckTally &tally);
