# commands of the team's own tools that the build calls (README.rst gives their versions)
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
