# Reference model, built out of tree

BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra

SOURCES := main.cpp core.cpp trigger.cpp events.cpp case_file.cpp
HEADERS := $(wildcard *.hpp)
OBJECTS := $(SOURCES:%.cpp=$(BUILD)/%.o)

$(BUILD)/l1t_model: $(OBJECTS)
	$(CXX) $(CXXFLAGS) -o $@ $^

$(BUILD)/%.o: %.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(OBJECTS) $(BUILD)/l1t_model

.PHONY: clean
